// Nushagak-VDP package

package vdp_pkg;

  // transform length, chosen from the first synthesis count
  parameter int FFT_POINTS = 32;
  parameter int FFT_BITS = $clog2(FFT_POINTS);

  // partitions and gates
  parameter int PARTITIONS = 4;
  parameter int GATES = 128;
  parameter int LOCAL_GATES = GATES / PARTITIONS;
  parameter int EMISSION_SLOTS = 64;

  // sample and transform widths
  parameter int SAMPLE_WIDTH = 16;
  parameter int SSB_WIDTH = 17;
  parameter int FFT_WIDTH = 18;
  parameter int TWIDDLE_WIDTH = 16;
  parameter int POWER_WIDTH = 2 * FFT_WIDTH;
  parameter int CENTROID_WIDTH = 10;
  parameter int CODE_WIDTH = 8;

  // gate FIFO entry and depth
  parameter int LOST_WIDTH = 8;
  parameter int ENTRY_WIDTH = 72 + LOST_WIDTH;
  parameter int GATE_FIFO_DEPTH = 16;

  // empty entries waiting in a dealer stage, up to 63
  parameter int FILL_WIDTH = $clog2(2 * LOCAL_GATES);

  // record length in beats
  parameter int RECORD_BEATS = 2 * FFT_POINTS / 8 + 1;

  // top scan chains
  parameter int SCAN_CHAINS = 22;

endpackage
