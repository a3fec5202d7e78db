// Clevedon-CDE package

package cde_pkg;

  // Sizing
  parameter int LANES = 9;
  parameter int GROUPS = (LANES + 3) / 4;

  // Sweeps
  parameter int CD_HYPOTHESES = 512;
  parameter int DGD_HYPOTHESES = 64;
  parameter int CD_PASSES = (CD_HYPOTHESES + LANES - 1) / LANES;
  parameter int DGD_PASSES = (DGD_HYPOTHESES + LANES - 1) / LANES;

  // Widths
  parameter int SLOPE_W = 20;
  parameter int PRODUCT_W = 17;
  parameter int BCAST_W = 4 * 2 * 4 * PRODUCT_W;
  parameter int ACC_W = 28;
  parameter int HOLD_W = 2 * ACC_W;
  parameter int RECORD_W = 64;

endpackage
