# Tile views for the top: an abstract, or a timing model at one corner

set platform $::env(PLATFORM_DIR)
read_db $::env(INPUT_ODB)

if {$::env(VIEW) eq "lef"} {
  write_abstract_lef -bloat_occupied_layers $::env(OUTPUT)
  exit
}

# One corner a session: with several loaded, every model gets the slow clock-to-output
set corner $::env(CORNER)
set stamps {AO 211120 INVBUF 220122 OA 211120 SIMPLE 211120 SEQ 220123}
foreach vt {L R SL} {
  foreach {group stamp} $stamps {
    set lib $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}VT_${corner}_nldm_${stamp}.lib
    if {[file exists $lib.gz]} {
      read_liberty $lib.gz
    } else {
      read_liberty $lib
    }
  }
}

# The model leaves out the port drivers: write_timing_model would otherwise
# count the clock driver into every arc and make hold at the top look better.
proc set_driving_cell {args} {}
read_sdc $::env(VIEW_SDC)

source $platform/setRC.tcl
estimate_parasitics -placement
write_timing_model -library_name scu_tile_$corner -cell_name scu_tile $::env(OUTPUT)
