// Sizes and field positions shared by the Oban-RCD units.
package oban_pkg;

  // SIZES
  localparam int QUEUE_DEPTH = 16;      // sizing parameter, 16 to 32
  localparam int TAGS        = 32;
  localparam int TAG_BITS    = 5;
  localparam int ENGINES     = 8;
  localparam int GROUPS      = 64;
  localparam int RING_BEATS  = 512;
  localparam int EPOCH_BEATS = 128;
  localparam int AGE_LIMIT   = 192;     // beats, judged when a hit is first offered
  localparam int AGE_DROP    = 196;     // beats, judged at acceptance
  localparam int LOCK_MARGIN = 8;       // beats between the write pointer and a locked span
  localparam int MAX_SPAN    = 256;     // bytes

  // DESCRIPTOR FIELDS
  localparam int FLOW_MSB   = 63;
  localparam int FLOW_LSB   = 44;
  localparam int RULE_MSB   = 43;
  localparam int RULE_LSB   = 28;
  localparam int GROUP_MSB  = 27;
  localparam int GROUP_LSB  = 22;
  localparam int OFFSET_MSB = 21;
  localparam int OFFSET_LSB = 8;
  localparam int LENGTH_MSB = 7;
  localparam int LENGTH_LSB = 0;

endpackage
