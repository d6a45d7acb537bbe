# Library views of the top

source [file dirname [info script]]/../common/kit.tcl
source [file dirname [info script]]/../common/dividers.tcl

set platform_dir $::env(FLOW_HOME)/platforms/asap7
set tech_lef $platform_dir/lef/asap7_tech_1x_201209.lef
set cell_lefs [list \
  $platform_dir/lef/asap7sc7p5t_28_L_1x_220121a.lef \
  $platform_dir/lef/asap7sc7p5t_28_R_1x_220121a.lef \
  $platform_dir/lef/asap7sc7p5t_28_SL_1x_220121a.lef]
set macro_lefs [list $platform_dir/lef/fakeregfile_64x64.lef $::env(CHAIN_LEF)]

# Read the slow corner, at which the placed top is judged
source $platform_dir/liberty_suppressions.tcl
foreach lib [concat [kit_liberty_files SS {LVT RVT SLVT}] \
  $platform_dir/lib/NLDM/fakeregfile_64x64.lib $::env(CHAIN_LIB_SLOW)] {
  read_liberty $lib
}

# Cells that the flow never adds
set dont_use_cells {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*}
