module rpq_axi
  import rpq_pkg::*;
#(
  parameter int QUEUE_DEPTH = 128,
  localparam int FREE_BITS = $clog2(QUEUE_DEPTH + 1)
) (
  input  logic                       axi_clk,
  input  logic                       axi_reset,
  input  logic                       scan_en,

  // axi4-lite slave
  input  logic                       s_axi_awvalid,
  output logic                       s_axi_awready,
  input  logic [AXI_ADDR_BITS-1:0]   s_axi_awaddr,
  input  logic                       s_axi_wvalid,
  output logic                       s_axi_wready,
  input  logic [AXI_DATA_BITS-1:0]   s_axi_wdata,
  input  logic [AXI_DATA_BITS/8-1:0] s_axi_wstrb,
  output logic                       s_axi_bvalid,
  input  logic                       s_axi_bready,
  output logic [1:0]                 s_axi_bresp,
  input  logic                       s_axi_arvalid,
  output logic                       s_axi_arready,
  input  logic [AXI_ADDR_BITS-1:0]   s_axi_araddr,
  output logic                       s_axi_rvalid,
  input  logic                       s_axi_rready,
  output logic [AXI_DATA_BITS-1:0]   s_axi_rdata,
  output logic [1:0]                 s_axi_rresp,

  // core domain, read on the aligned edges of axi_clk, all from flops
  input  logic                       core_reset,
  input  logic [COUNTER_BITS-1:0]    replay_count,
  input  logic [COUNTER_BITS-1:0]    stall_count,
  input  logic [FREE_BITS-1:0]       free_rows,
  output logic [LIMIT_BITS-1:0]      limit
);

  localparam int WORD_BITS = AXI_ADDR_BITS - 2;

  localparam logic [WORD_BITS-1:0] LIMIT_WORD = WORD_BITS'(0);
  localparam logic [WORD_BITS-1:0] REPLAY_COUNT_WORD = WORD_BITS'(1);
  localparam logic [WORD_BITS-1:0] STALL_COUNT_WORD = WORD_BITS'(2);
  localparam logic [WORD_BITS-1:0] STATUS_WORD = WORD_BITS'(3);

  localparam logic [1:0] OKAY = 2'b00;
  localparam logic [1:0] SLVERR = 2'b10;
  localparam logic [1:0] DECERR = 2'b11;

  localparam logic [LIMIT_BITS-1:0] LIMIT_RESET = '1;

  // write channel
  logic                  address_held;
  logic [WORD_BITS-1:0]  write_word;
  logic                  data_held;
  logic [LIMIT_BITS-1:0] write_data;
  logic                  write_strobe;
  logic                  address_accept;
  logic                  data_accept;
  logic                  write_fire;
  logic                  limit_write;
  logic [1:0]            write_response;
  logic                  address_held_next;
  logic                  data_held_next;
  logic                  bvalid_next;
  logic [WORD_BITS-1:0]  fire_word;
  logic [LIMIT_BITS-1:0] fire_data;
  logic                  fire_strobe;

  assign address_accept = s_axi_awvalid & s_axi_awready;
  assign data_accept = s_axi_wvalid & s_axi_wready;

  // the write takes effect at the edge that accepts the later of aw and w
  assign write_fire = (address_held | address_accept) & (data_held | data_accept);
  assign fire_word = address_held ? write_word : s_axi_awaddr[AXI_ADDR_BITS-1:2];
  assign fire_data = data_held ? write_data : s_axi_wdata[LIMIT_BITS-1:0];
  assign fire_strobe = data_held ? write_strobe : s_axi_wstrb[0];
  assign limit_write = write_fire & (fire_word == LIMIT_WORD) & fire_strobe;

  always_comb begin
    case (fire_word)
      LIMIT_WORD:        write_response = OKAY;
      REPLAY_COUNT_WORD: write_response = SLVERR;
      STALL_COUNT_WORD:  write_response = SLVERR;
      STATUS_WORD:       write_response = SLVERR;
      default:           write_response = DECERR;
    endcase
  end

  assign address_held_next = (address_held | address_accept) & ~write_fire;
  assign data_held_next = (data_held | data_accept) & ~write_fire;
  assign bvalid_next = write_fire | (s_axi_bvalid & ~s_axi_bready);

  always_ff @(posedge axi_clk) begin
    if (axi_reset) begin
      address_held <= 1'b0;
      write_word <= '0;
      data_held <= 1'b0;
      write_data <= '0;
      write_strobe <= 1'b0;
      s_axi_awready <= 1'b0;
      s_axi_wready <= 1'b0;
      s_axi_bvalid <= 1'b0;
      s_axi_bresp <= OKAY;
    end else begin
      address_held <= address_held_next;
      data_held <= data_held_next;
      if (address_accept) begin
        write_word <= s_axi_awaddr[AXI_ADDR_BITS-1:2];
      end
      if (data_accept) begin
        write_data <= s_axi_wdata[LIMIT_BITS-1:0];
        write_strobe <= s_axi_wstrb[0];
      end
      s_axi_awready <= ~address_held_next & ~bvalid_next;
      s_axi_wready <= ~data_held_next & ~bvalid_next;
      s_axi_bvalid <= bvalid_next;
      if (write_fire) begin
        s_axi_bresp <= write_response;
      end
    end
  end

  // starvation limit
  logic limit_clock;
  logic [LIMIT_BITS-1:0] limit_register;

  rpq_clock_gate u_limit_gate (
    .clk       (axi_clk),
    .enable    (limit_write),
    .reset     (axi_reset),
    .scan_en   (scan_en),
    .gated_clk (limit_clock)
  );

  always_ff @(posedge limit_clock) begin
    if (axi_reset) begin
      limit_register <= LIMIT_RESET;
    end else begin
      limit_register <= fire_data;
    end
  end

  // The core reads the register alone, so an axi reset reaches it only through these
  // flops, which take 0xFF at the first axi_clk edge of the reset.
  assign limit = limit_register;

  // read channel
  logic                     read_accept;
  logic                     rvalid_next;
  logic [AXI_DATA_BITS-1:0] read_data;
  logic [1:0]               read_response;
  logic                     read_clock;

  assign read_accept = s_axi_arvalid & s_axi_arready;
  assign rvalid_next = read_accept | (s_axi_rvalid & ~s_axi_rready);

  always_comb begin
    read_data = '0;
    read_response = OKAY;
    case (s_axi_araddr[AXI_ADDR_BITS-1:2])
      LIMIT_WORD: begin
        read_data = AXI_DATA_BITS'(limit_register);
      end
      REPLAY_COUNT_WORD: begin
        if (core_reset) begin
          read_response = SLVERR;
        end else begin
          read_data = replay_count;
        end
      end
      STALL_COUNT_WORD: begin
        if (core_reset) begin
          read_response = SLVERR;
        end else begin
          read_data = stall_count;
        end
      end
      STATUS_WORD: begin
        read_data[0] = core_reset;
        read_data[8 +: FREE_BITS] = free_rows;
      end
      default: begin
        read_response = DECERR;
      end
    endcase
  end

  always_ff @(posedge axi_clk) begin
    if (axi_reset) begin
      s_axi_arready <= 1'b0;
      s_axi_rvalid <= 1'b0;
    end else begin
      s_axi_arready <= ~rvalid_next;
      s_axi_rvalid <= rvalid_next;
    end
  end

  rpq_clock_gate u_read_gate (
    .clk       (axi_clk),
    .enable    (read_accept),
    .reset     (axi_reset),
    .scan_en   (scan_en),
    .gated_clk (read_clock)
  );

  always_ff @(posedge read_clock) begin
    if (axi_reset) begin
      s_axi_rdata <= '0;
      s_axi_rresp <= OKAY;
    end else begin
      s_axi_rdata <= read_data;
      s_axi_rresp <= read_response;
    end
  end

endmodule
