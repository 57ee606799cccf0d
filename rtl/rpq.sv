module rpq
  import rpq_pkg::*;
#(
  parameter int QUEUE_DEPTH = 128
) (
  // clocks and resets
  input  logic                               clk,
  input  logic                               rst_n,
  input  logic                               axi_clk,
  input  logic                               axi_rst_n,

  // issue slots
  input  logic [SLOTS-1:0]                   iss_valid,
  input  logic [SLOTS*RECORD_BITS-1:0]       iss_op,

  // scheduler
  output logic                               sched_stall,
  output logic [CANCEL_LANES-1:0]            sched_cancel_valid,
  output logic [CANCEL_LANES*TAG_BITS-1:0]   sched_cancel_tag,

  // issue ports
  output logic [SLOTS-1:0]                   exe_valid,
  output logic [SLOTS-1:0]                   exe_replay,
  output logic [SLOTS*RECORD_BITS-1:0]       exe_op,

  // load results
  input  logic [LOAD_PIPES-1:0]              ld_valid,
  input  logic [LOAD_PIPES-1:0]              ld_miss,
  input  logic [LOAD_PIPES*TAG_BITS-1:0]     ld_tag,
  input  logic [LOAD_PIPES*MISS_SLOT_BITS-1:0] ld_slot,

  // fills
  input  logic                               fill_valid,
  input  logic [MISS_SLOT_BITS-1:0]          fill_slot,

  // axi4-lite slave
  input  logic                               s_axi_awvalid,
  output logic                               s_axi_awready,
  input  logic [AXI_ADDR_BITS-1:0]           s_axi_awaddr,
  input  logic [2:0]                         s_axi_awprot,
  input  logic                               s_axi_wvalid,
  output logic                               s_axi_wready,
  input  logic [AXI_DATA_BITS-1:0]           s_axi_wdata,
  input  logic [AXI_DATA_BITS/8-1:0]         s_axi_wstrb,
  output logic                               s_axi_bvalid,
  input  logic                               s_axi_bready,
  output logic [1:0]                         s_axi_bresp,
  input  logic                               s_axi_arvalid,
  output logic                               s_axi_arready,
  input  logic [AXI_ADDR_BITS-1:0]           s_axi_araddr,
  input  logic [2:0]                         s_axi_arprot,
  output logic                               s_axi_rvalid,
  input  logic                               s_axi_rready,
  output logic [AXI_DATA_BITS-1:0]           s_axi_rdata,
  output logic [1:0]                         s_axi_rresp,

  // scan
  input  logic                               scan_en,
  input  logic [SCAN_CHAINS-1:0]             scan_in,
  output logic [SCAN_CHAINS-1:0]             scan_out
);

  // body follows the unit descriptions in doc/plan.rst

endmodule
