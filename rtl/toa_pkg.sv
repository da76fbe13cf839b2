// Dandelion-TOA package

package toa_pkg;

  // Sizing
  localparam int STAGE_DEPTH = 8;

  // Structure
  localparam int PARTITIONS = 4;
  localparam int REGIONS = 16;

  // Queues
  localparam int SPILL_DEPTH = 8;
  localparam int SLICE_FIFO_DEPTH = 9;
  localparam int REQUEST_DEPTH = 4;
  localparam int SPILL_QUEUE_DEPTH = 4;
  localparam int MARK_DEPTH = 16;
  localparam int LATE_DEPTH = 8;

endpackage
