// Shared types and sizes of the Rethel-ARU reducer.
package aru_pkg;

  localparam int DEVICES = 8;
  localparam int GROUPS = 32;
  localparam int BEATS = 4;
  localparam int SLOTS = 8;

  // PER-HEAD MERGE PARAMETERS
  typedef struct packed {
    logic [DEVICES-1:0][15:0] scale;  // BF16 s_d, device d at index d
    logic invalid;                    // every element of the head is NaN
    logic recip_sign;
    logic signed [10:0] recip_exp;    // R = recip_man * 2^recip_exp
    logic [24:0] recip_man;
    logic [31:0] m_out;               // M, FP32
    logic [31:0] l_out;               // L, FP32
  } head_params_t;

endpackage
