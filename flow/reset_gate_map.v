// -----------------------------------------------------------------------------
// reset_gate_map.v : synchronous resets into the load condition, for gating
// -----------------------------------------------------------------------------
// Techmap rules of the synthesis stage (flow/synth.tcl). Yosys's clockgate
// gates flops with an enable ($_DFFE_) only. A register whose synchronous
// reset overrides its enable ($_SDFFE_), or whose enable covers its reset
// ($_SDFFCE_), keeps a free-running clock. Both become an enable flop here,
// with the reset value muxed into the data:
//
//   $_SDFFE_   Q <= R ? V : (E ? D : Q)   ->  enable R | E, data R ? V : D
//   $_SDFFCE_  Q <= E ? (R ? V : D) : Q   ->  enable E,     data R ? V : D
//
// Both keep the register's function cycle for cycle. Only rising-edge cells
// are listed; the letters after the cell name give the clock, reset, reset
// value and enable polarities.

(* techmap_celltype = "$_SDFFE_PP0P_ $_SDFFE_PP0N_ $_SDFFE_PP1P_ $_SDFFE_PP1N_ $_SDFFE_PN0P_ $_SDFFE_PN0N_ $_SDFFE_PN1P_ $_SDFFE_PN1N_" *)
module reset_over_enable (C, R, E, D, Q);
  parameter _TECHMAP_CELLTYPE_ = "";
  input  C, R, E, D;
  output Q;
  localparam [7:0] RESET_POL  = _TECHMAP_CELLTYPE_[31:24];
  localparam [7:0] RESET_VAL  = _TECHMAP_CELLTYPE_[23:16];
  localparam [7:0] ENABLE_POL = _TECHMAP_CELLTYPE_[15:8];
  wire reset  = (RESET_POL == "P") ? R : ~R;
  wire enable = (ENABLE_POL == "P") ? E : ~E;
  \$_DFFE_PP_ _TECHMAP_REPLACE_ (
    .C(C), .E(reset | enable), .D(reset ? (RESET_VAL == "1") : D), .Q(Q)
  );
endmodule

(* techmap_celltype = "$_SDFFCE_PP0P_ $_SDFFCE_PP0N_ $_SDFFCE_PP1P_ $_SDFFCE_PP1N_ $_SDFFCE_PN0P_ $_SDFFCE_PN0N_ $_SDFFCE_PN1P_ $_SDFFCE_PN1N_" *)
module enable_over_reset (C, R, E, D, Q);
  parameter _TECHMAP_CELLTYPE_ = "";
  input  C, R, E, D;
  output Q;
  localparam [7:0] RESET_POL  = _TECHMAP_CELLTYPE_[31:24];
  localparam [7:0] RESET_VAL  = _TECHMAP_CELLTYPE_[23:16];
  localparam [7:0] ENABLE_POL = _TECHMAP_CELLTYPE_[15:8];
  wire reset  = (RESET_POL == "P") ? R : ~R;
  wire enable = (ENABLE_POL == "P") ? E : ~E;
  \$_DFFE_PP_ _TECHMAP_REPLACE_ (
    .C(C), .E(enable), .D(reset ? (RESET_VAL == "1") : D), .Q(Q)
  );
endmodule
