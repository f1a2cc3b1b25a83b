// Gather unit testbench classes

package kvg_tb_pkg;
  import kvg_ref_pkg::*;

  `include "kvg_tb_env.svh"
  `include "kvg_tb_runs.svh"

endpackage
