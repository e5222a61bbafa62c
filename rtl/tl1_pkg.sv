// Svishtov-TL1 shared parameters
package tl1_pkg;

  // Address fields of a 36-bit chunk address
  localparam int ADDR_WIDTH = 36;
  localparam int ID_WIDTH = 6;
  localparam int CHUNK_WIDTH = 128;
  localparam int LINE_WIDTH = 512;
  localparam int SET_WIDTH = 6;
  localparam int TAG_WIDTH = 28;
  localparam int LINE_ADDR_WIDTH = 34;
  localparam int WAYS = 4;
  localparam int SETS = 64;

  // Request queue depth, set from the first synthesis (12 to 24 allowed)
  localparam int QUEUE_DEPTH = 20;

  // Fill slots per bank and miss tracker entries
  localparam int SLOTS = 16;
  localparam int SLOT_WIDTH = 4;
  localparam int TRACKER_ENTRIES = 16;

  // AXI4 read channel
  localparam int AXI_ADDR_WIDTH = 40;
  localparam int AXI_ID_WIDTH = 4;
  localparam int AXI_DATA_WIDTH = 256;

  // Scan chains
  localparam int BANK_CHAINS = 5;
  localparam int TOP_CHAINS = 24;

  // Ring packet kinds
  localparam logic [1:0] RING_IDLE = 2'b00;
  localparam logic [1:0] RING_READ = 2'b01;
  localparam logic [1:0] RING_WRITE = 2'b10;
  localparam logic [1:0] RING_RESPONSE = 2'b11;

  // Ring register addresses
  localparam logic [7:0] REG_ID = 8'h00;
  localparam logic [7:0] REG_MODE = 8'h01;
  localparam logic [7:0] REG_FLUSH = 8'h02;
  localparam logic [7:0] REG_FAULT = 8'h03;
  localparam logic [7:0] REG_STATUS = 8'h04;
  localparam logic [15:0] BLOCK_ID = 16'h7C11;

  // Commands from the ring to the core domain, one-hot
  localparam int COMMANDS = 6;
  localparam int CMD_SET_SPLIT = 0;
  localparam int CMD_SET_LOCKSTEP = 1;
  localparam int CMD_FLUSH = 2;
  localparam int CMD_CLEAR_LOCKSTEP = 3;
  localparam int CMD_CLEAR_AXI = 4;
  localparam int CMD_CLEAR_BOTH = 5;

endpackage
