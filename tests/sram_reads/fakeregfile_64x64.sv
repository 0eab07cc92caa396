// ----------------------------------------------------------------------------
// fakeregfile_64x64.sv: register file model that counts port activity
// ----------------------------------------------------------------------------

`timescale 1ns/1ps

// The function of tb/fakeregfile_64x64.sv, with every port clock edge
// counted for its instance. A read is a read clock edge with ren_in high and
// a write a write clock edge with wen_in high.
module fakeregfile_64x64
  import niort_sram_count_tb_pkg::*;
(
  input  logic        wclk,
  input  logic        wen_in,
  input  logic [5:0]  waddr_in,
  input  logic [63:0] wdata_in,
  input  logic [63:0] wmask_in,
  input  logic        rclk,
  input  logic        ren_in,
  input  logic [5:0]  raddr_in,
  output logic [63:0] rdata_out
);

  logic [63:0] memory [64];
  string       path;

  initial begin
    path = $sformatf("%m");
    read_edges[path] = 0;
    reads[path] = 0;
    unknown_reads[path] = 0;
    write_edges[path] = 0;
    writes[path] = 0;
    unknown_writes[path] = 0;
  end

  // Storage
  always_ff @(posedge wclk) begin
    if (wen_in) begin
      memory[waddr_in] <= (memory[waddr_in] & ~wmask_in) | (wdata_in & wmask_in);
    end
  end

  always_ff @(posedge rclk) begin
    if (ren_in) begin
      rdata_out <= memory[raddr_in];
    end
  end

  always @(posedge rclk) begin
    if (ren_in === 1'b1 && wen_in === 1'b1) begin
      assert (waddr_in !== raddr_in)
        else $error("fakeregfile_64x64: entry %0d read and written at the same edge", raddr_in);
    end
  end

  // Counters
  always @(posedge rclk) begin
    read_edges[path]++;
    if (ren_in === 1'b1) begin
      reads[path]++;
    end else if (ren_in !== 1'b0) begin
      unknown_reads[path]++;
    end
  end

  always @(posedge wclk) begin
    write_edges[path]++;
    if (wen_in === 1'b1) begin
      writes[path]++;
    end else if (wen_in !== 1'b0) begin
      unknown_writes[path]++;
    end
  end

endmodule
