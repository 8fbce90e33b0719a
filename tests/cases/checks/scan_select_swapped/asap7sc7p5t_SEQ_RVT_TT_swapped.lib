/* Bad case of checks/scan_in_select.py, written here: a scan flop whose
   select is the wrong way round, so that SI is sampled while SE is low.
   Only the cell name and its next_state are read. */
library (swapped_select) {
  cell (SDFHx1_ASAP7_75t_R) {
    ff (IQN, IQNN) {
      next_state : "(!SI * !SE) + (!D * SE)";
    }
  }
}
