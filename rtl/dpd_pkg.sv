// Datapath package

package dpd_pkg;

  // Self-term taps, 1 or 2
  localparam int MEMORY_DEPTH = 1;

  // Gain format, s18 with 13 fraction bits
  localparam int GAIN_WIDTH = 18;

  // Coefficient words per band and their addresses
  localparam int COEF_WORDS = 8;
  localparam int C1_0 = 0;
  localparam int C3_0 = 1;
  localparam int C5_0 = 2;
  localparam int C1_1 = 3;
  localparam int C3_1 = 4;
  localparam int C5_1 = 5;
  localparam int D_1 = 6;
  localparam int D_2 = 7;

endpackage
