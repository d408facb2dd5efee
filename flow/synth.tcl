# Tile synthesis: RTL to a flat ASAP7 netlist with plain flops, mapped at SS
yosys -import

set top $::env(TOP)
set out_dir $::env(OUT_DIR)
set report_dir $::env(REPORT_DIR)
set lib_dir $::env(PLATFORM_DIR)/lib/NLDM
set vt $::env(SYNTH_VT)
file mkdir $report_dir

# Liberty at SS in the mapping flavour, and RVT for the clock gate cell
set logic_libs {}
foreach name [list AO_${vt}VT_SS_nldm_211120 INVBUF_${vt}VT_SS_nldm_220122 OA_${vt}VT_SS_nldm_211120 SIMPLE_${vt}VT_SS_nldm_211120] {
    lappend logic_libs $::env(LIB_CACHE)/asap7sc7p5t_$name.lib
}
set seq_lib $lib_dir/asap7sc7p5t_SEQ_${vt}VT_SS_nldm_220123.lib
set icg_lib $lib_dir/asap7sc7p5t_SEQ_RVT_SS_nldm_220123.lib
set suffix [dict get {L L R R SL SL} $vt]

set lib_args {}
foreach lib [concat $logic_libs [list $seq_lib]] {
    lappend lib_args -liberty $lib
}

# Cells that synthesis must never pick: the platform's narrow ones, scan and
# gate cells (added by their own steps), and DFFHQx4, which has no scan twin
set dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFLQ* DFFASRHQN* DHL* DLL*}
set dont_use_args {}
foreach pattern $dont_use {
    lappend dont_use_args -dont_use $pattern
}

# Read
foreach lib [concat $logic_libs [list $seq_lib]] {
    read_liberty -overwrite -setattr liberty_cell -lib $lib
}
read_liberty -overwrite -setattr liberty_cell -lib $icg_lib
read_slang --top $top {*}$::env(RTL_FILES)
hierarchy -check -top $top

# Registers that load the same value but stand far apart in the layout
# (KEEP_APART, as module/register). Synthesis would merge each group into one.
if {[info exists ::env(KEEP_APART)] && $::env(KEEP_APART) ne ""} {
    yosys proc
    foreach name $::env(KEEP_APART) {
        lassign [split $name /] module register
        select -assert-count 1 "$module/\$driver\$$register"
        setattr -set keep 1 "$module/\$driver\$$register"
    }
}

# Generic synthesis, flat so that the mapper sees whole paths
synth -top $top -flatten -booth -noabc -extra-map $::env(FLOW_HOME)/platforms/common/lcu_kogge_stone.v
select -assert-none {t:$_DLATCH*} {t:$_SR_*} {t:$_DLATCHSR*}
opt_clean -purge

# Register names follow the RTL so that equivalence matches them by name
splitnets
yosys rename -wire -suffix _reg {t:$_*DFF*}

# Flops, then logic
dfflibmap -liberty $seq_lib {*}$dont_use_args
opt
setundef -zero

# Logic at SS
set constr $out_dir/abc.constr
set fh [open $constr w]
puts $fh "set_driving_cell BUFx2_ASAP7_75t_$suffix"
puts $fh "set_load 3.9"
close $fh

# ABC maps for the least delay it can reach, with no -D target: a 1000 ps
# target would let it trade delay for area on paths that its own model
# calls fast enough, before wires, flops, uncertainty and derates count
abc -script $::env(FLOW_DIR)/abc.script -constr $constr {*}$lib_args {*}$dont_use_args

splitnets
opt_clean -purge
hilomap -singleton -hicell TIEHIx1_ASAP7_75t_$suffix H -locell TIELOx1_ASAP7_75t_$suffix L
insbuf -buf BUFx2_ASAP7_75t_$suffix A Y

# Checks and reports
tee -o $report_dir/synth_check.txt check -mapped
check -assert -mapped
select -assert-none t:DHL* t:DLL*
tee -o $report_dir/synth_stat.txt stat {*}$lib_args -liberty $icg_lib

write_verilog -noattr -noexpr -nohex -nodec $out_dir/synth.v
