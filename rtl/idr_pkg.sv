// Turmeric-IDR sizes and shared constants
package idr_pkg;

  // Sizing parameter
  localparam int DRIFT_MAX = 8;

  // Trellis
  localparam int POSITIONS = 2 * DRIFT_MAX + 1;
  localparam int STATES = 2 * POSITIONS;
  localparam int DECISION_BITS = 3 * STATES;
  localparam int INSERT_DRIFTS = 2 * DRIFT_MAX;
  localparam int METRIC_BITS = 9;
  localparam int DRIFT_BITS = 5;

  // Segments
  localparam int LENGTH_BITS = 14;
  localparam int LOST_BITS = 4;
  localparam int STEP_BITS = 10;
  localparam int TRACKS = 8;
  localparam int QUEUE_DEPTH = 16;

  // Survivor word
  localparam int FLAG_BITS = 2 * POSITIONS;
  localparam int SURVIVOR_WORD = 256;

  // Ports
  localparam int PASS_WIDTH = 289;
  localparam int SCAN_CHAINS = 16;

endpackage
