// Shared parameters and types of the beamforming-weight engine.
package bfw_pkg;

  // SIZE
  parameter int LANES = `ifdef BFW_LANES `BFW_LANES `else 4 `endif;
  parameter int SCAN_CHAINS = 8;

  // ARITHMETIC WIDTHS
  parameter int SAMPLE_WIDTH = 16;
  parameter int TWIDDLE_WIDTH = 12;
  parameter int VALUE_WIDTH = 18;   // X and y after rounding
  parameter int ACC_WIDTH = 40;
  parameter int ENERGY_WIDTH = 32;
  parameter int COEFF_WIDTH = 19;

  // CONFIGURATION IN THE CORE
  typedef struct packed {
    logic       enable;
    logic       psk8;
    logic [2:0] beams;    // L, 2 to 4
    logic [5:0] groups;   // G, 1 to 32
  } config_t;

  // ONE UE IN A CHANNEL BUFFER
  typedef struct packed {
    logic       error;    // dropped for its beat count
    logic [7:0] number;
    logic       psk8;
    logic [2:0] beams;
    logic [5:0] groups;
  } ue_desc_t;

endpackage
