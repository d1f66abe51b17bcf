// Build-wide constants shared by the lane and the register block.
package ulfh_pkg;

  localparam int COLUMNS = 4;           // compressor REs per cycle, 3 to 6

endpackage
