// ----------------------------------------------------------------------------
// niort_sram_count_tb_pkg.sv: SRAM port activity counters by instance
// ----------------------------------------------------------------------------

`timescale 1ns/1ps

package niort_sram_count_tb_pkg;

  // Keyed by the macro's instance path
  int unsigned read_edges [string];
  int unsigned reads [string];
  int unsigned unknown_reads [string];
  int unsigned write_edges [string];
  int unsigned writes [string];
  int unsigned unknown_writes [string];

endpackage
