// ============================================================================
// hdr_sram_256x64.sv  Registered wrapper of the 256x64 SRAM
// ============================================================================

module hdr_sram_256x64 (
  input  logic        clk,
  input  logic        reset,
  input  logic        request,
  input  logic        write,
  input  logic [7:0]  address,
  input  logic [63:0] write_data,
  output logic        read_valid,
  output logic [63:0] read_data
);

  // Input registers beside the macro
  logic        request_q;
  logic        write_q;
  logic [7:0]  address_q;
  logic [63:0] write_data_q;
  logic        read_pending_q;
  logic [63:0] macro_read_data;

  always_ff @(posedge clk) begin
    if (reset) begin
      request_q <= 1'b0;
      write_q <= 1'b0;
    end else begin
      request_q <= request;
      write_q <= request & write;
    end
  end

  always_ff @(posedge clk) begin
    address_q <= address;
    write_data_q <= write_data;
  end

  fakeram_256x64 u_macro (
    .clk     (clk),
    .ce_in   (request_q),
    .we_in   (write_q),
    .addr_in (address_q),
    .wd_in   (write_data_q),
    .rd_out  (macro_read_data)
  );

  // Read data register
  always_ff @(posedge clk) begin
    if (reset) begin
      read_pending_q <= 1'b0;
      read_valid <= 1'b0;
    end else begin
      read_pending_q <= request_q & ~write_q;
      read_valid <= read_pending_q;
    end
  end

  always_ff @(posedge clk) begin
    if (read_pending_q) begin
      read_data <= macro_read_data;
    end
  end

endmodule
