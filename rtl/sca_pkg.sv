// Sizing of the subchannel aggregator
package sca_pkg;

  // Taps per polyphase branch, chosen from the first synthesis (2 to 4)
  localparam int TAPS = 2;

  localparam int HIST = TAPS - 1;
  localparam int MACROS = 8 + 2 * HIST;
  localparam int COEFFICIENTS = 8 * TAPS;

endpackage
