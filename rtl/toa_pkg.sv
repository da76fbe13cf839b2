// Dandelion-TOA package

package toa_pkg;

  // Sizing
  localparam int STAGE_DEPTH = 16;

  // Structure
  localparam int PARTITIONS = 4;
  localparam int LINKS_PER_PARTITION = 4;
  localparam int LINKS = PARTITIONS * LINKS_PER_PARTITION;
  localparam int GROUPS = 8;
  localparam int REGIONS = 16;
  localparam int REGION_SLOTS = 64;
  localparam int REGION_BANK_WORDS = REGION_SLOTS / 2;
  localparam int POOL_REGION_WORDS = 64;
  localparam int SPILL_DEPTH = 8;
  localparam int SLICE_FIFO_DEPTH = 8;
  localparam int SPILL_QUEUE_DEPTH = 4;
  localparam int MAX_WINDOW = 8;

  // Scan
  localparam int PARTITION_CHAINS = 8;
  localparam int TOP_CHAINS = 8;
  localparam int BLOCK_CHAINS = PARTITIONS * PARTITION_CHAINS + TOP_CHAINS;

  // Hit word fields
  localparam int HIT_WIDTH = 32;

  // Header fields
  localparam int HEADER_SLICE_MSB = 31;
  localparam int HEADER_HITS_MSB = 25;
  localparam int HEADER_THROTTLED_MSB = 16;
  localparam int HEADER_DROPPED_MSB = 8;

endpackage
