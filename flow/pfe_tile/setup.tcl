# Kit views for the tile's layout sessions

set platform $::env(FLOW_HOME)/platforms/asap7
set build $::env(TILE_BUILD)

# Liberty of every flavour at the given corners (SS, TT, FF)
proc read_libraries {corners} {
  set lib_dir $::platform/lib/NLDM
  if {[llength $corners] > 1} {
    define_corners {*}$corners
  }
  foreach corner $corners {
    set scope [expr {[llength $corners] > 1 ? [list -corner $corner] : {}}]
    foreach flavour {RVT LVT SLVT} {
      foreach group {AO OA SIMPLE} {
        read_liberty {*}$scope $lib_dir/asap7sc7p5t_${group}_${flavour}_${corner}_nldm_211120.lib.gz
      }
      read_liberty {*}$scope $lib_dir/asap7sc7p5t_INVBUF_${flavour}_${corner}_nldm_220122.lib.gz
      read_liberty {*}$scope $lib_dir/asap7sc7p5t_SEQ_${flavour}_${corner}_nldm_220123.lib
    }
  }
}

# Cells that no step may choose: the kit's weakest sizes, which crowd pins,
# flops without a scan twin, latches, and the clock gates beside the LVT one
# that the RTL instantiates. Stages also bar SLVT, and the placement frees it
# only where RVT and LVT leave setup missed.
set barred_cells {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4* DFFLQ* DFFASRHQN* DHL* DLL*
  ICG*_R ICG*_SL ICGx[2-9]*}

# A stage's start: both corners, the last checkpoint and the layout
# constraints. Until the tree is built the clock is ideal, with 50 ps of slew
# at the flops as an estimate of the tree's.
proc open_stage {checkpoint} {
  read_libraries {SS FF}
  read_db $::build/$checkpoint
  read_sdc constraints/pfe_tile/flow.sdc
  set_clock_transition 50 [get_clocks clk_core]
  source $::platform/setRC.tcl
  set_dont_use [concat $::barred_cells *_SL]
}
