module rpq_sram
  import rpq_pkg::*;
(
  input  logic                      clk,

  // read port
  input  logic                      read_enable,
  input  logic [SRAM_ADDR_BITS-1:0] read_address,
  output logic [RECORD_BITS-1:0]    read_data,

  // write port
  input  logic                      write_enable,
  input  logic [SRAM_ADDR_BITS-1:0] write_address,
  input  logic [RECORD_BITS-1:0]    write_data
);

  // whole records are written, so the bit mask is tied high
  fakeregfile_64x64 u_macro (
    .rclk      (clk),
    .ren_in    (read_enable),
    .raddr_in  (read_address),
    .rdata_out (read_data),
    .wclk      (clk),
    .wen_in    (write_enable),
    .waddr_in  (write_address),
    .wdata_in  (write_data),
    .wmask_in  ({RECORD_BITS{1'b1}})
  );

endmodule
