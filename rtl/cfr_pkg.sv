// CFR shared parameters

package cfr_pkg;

  // Sample timing
  localparam int SAMPLE_CYCLES = 8;
  localparam int WINDOW_LENGTH = 64;
  localparam int WINDOW_OFFSET1 = 0;
  localparam int WINDOW_OFFSET2 = 32;

  // Slots from a sample to its corrected output, per pass
  localparam int SLOT_OFFSET1 = 39;
  localparam int SLOT_OFFSET2 = 78;
  localparam int DELAY1 = SLOT_OFFSET1;
  localparam int DELAY2 = SLOT_OFFSET2 - SLOT_OFFSET1;

  // Pulses and the pool
  localparam int KERNEL_TAPS = 32;
  localparam int PULSE_LEAD = 16;
  localparam int POOL_SIZE_MAX = 8;

  // Samples between accepted strobes
  localparam int STROBE_HOLDOFF = 128;

  // Table sizes in words
  localparam int LAG_WORDS = 64;
  localparam int KERNEL_WORDS = 256;

  // Register word addresses
  localparam logic [11:0] ADDR_CAP = 12'h000;
  localparam logic [11:0] ADDR_CTRL = 12'h004;
  localparam logic [11:0] ADDR_STATUS = 12'h008;
  localparam logic [11:0] ADDR_SOLVER_WORST = 12'h00C;
  localparam logic [11:0] ADDR_THRESH1 = 12'h010;
  localparam logic [11:0] ADDR_THRESH2 = 12'h014;
  localparam logic [11:0] ADDR_LAMBDA = 12'h018;
  localparam logic [11:0] ADDR_FREQ0 = 12'h020;
  localparam logic [11:0] ADDR_FREQ1 = 12'h024;
  localparam logic [11:0] ADDR_OFFSET0 = 12'h028;
  localparam logic [11:0] ADDR_OFFSET1 = 12'h02C;
  localparam logic [11:0] ADDR_SHARE0 = 12'h030;
  localparam logic [11:0] ADDR_SHARE1 = 12'h034;
  localparam logic [11:0] ADDR_CNT_PEAKS1 = 12'h040;
  localparam logic [11:0] ADDR_CNT_PEAKS2 = 12'h044;
  localparam logic [11:0] ADDR_CNT_DROPPED = 12'h048;
  localparam logic [11:0] ADDR_CNT_CADENCE = 12'h04C;
  localparam logic [11:0] ADDR_CNT_REALIGN = 12'h050;
  localparam logic [11:0] ADDR_CNT_SAT = 12'h054;

  // Table windows, by address bits 11:8
  localparam logic [3:0] PAGE_LAG = 4'h4;
  localparam logic [1:0] BANK_KERNEL0 = 2'b10;
  localparam logic [1:0] BANK_KERNEL1 = 2'b11;

endpackage
