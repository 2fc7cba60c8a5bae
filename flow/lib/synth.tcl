yosys -import
source flow/lib/platform.tcl
source $::env(FLOW_SETUP)
set out_dir [file join $::env(FLOW_BUILD) $design_level]

set map_libs [cell_libs SS $synth_vts]
set flop_lib [lsearch -inline [cell_libs SS $flop_vt] *SEQ*]
set clock_gate ICGx1_ASAP7_75t_[vt_suffix $flop_vt]
set dont_use_args [concat {*}[lmap cell $dont_use_cells { list -dont_use $cell }]]

# kit cells and macros as black boxes
foreach lib [concat [cell_libs SS $synth_vts] [macro_libs $macros]] {
    read_liberty -lib -overwrite $lib
}

# elaboration
# the SEC-DED position function unrolls past the default limit inside always_comb
set slang_args [list -D SYNTHESIS --top $design_top --keep-hierarchy --ignore-assertions --unroll-limit 200000]
foreach name $black_boxes {
    lappend slang_args --blackboxed-module $name
}
read_slang {*}$slang_args {*}$rtl_files
setattr -unset init
hierarchy -check -top $design_top

# register arrays to flops
# Arrays are mapped word by word before coarse synthesis, since its memory pass widens an array whose ports all merge
# (eight tag_q entries to one word) and the flops would then carry indices that name other bits of the RTL.
memory -nowiden

# coarse synthesis, keeping the larger units apart
synth -top $design_top -run :coarse
yosys proc
# Where a level asks for it, each register's own wire is marked before flattening, so that the name cleanup prefers it
# over the wires that it drives higher up (a synchronizer's second stage over the pointer decoded from it), and the
# flops carry the RTL's register names.
if {[info exists register_wire_names] && $register_wire_names} {
    setattr -set mvc_register 1 {*}{t:$*dff* %co:+[Q] w:* %i}
    select -count {*}{w:* a:mvc_register %i}
}
synth -top $design_top -run coarse:fine
# kit cells and macros count as one gate each
setattr -mod -set gate_cost_equivalent 1 =A:blackbox
keep_hierarchy -min_cost $keep_hierarchy_cost
synth -flatten -top $design_top -noabc -run coarse:check
opt -purge

# clock gates
# Enables shared by at least four flops become ICGs. SE is tied low here and joined to scan_en with the scan flops.
clockgate -pos $clock_gate ENA:CLK:GCLK -tie_lo SE -min_net_size 4

# flops keep their register names for the equivalence proofs
splitnets
yosys rename -wire t:\$_*DFF*
dfflibmap -liberty $flop_lib {*}$dont_use_args
opt

# logic for delay
setundef -zero
set constraints [file join $out_dir abc.constr]
set handle [open $constraints w]
puts $handle "set_driving_cell BUFx2_ASAP7_75t_[vt_suffix $flop_vt]"
puts $handle "set_load 3.9"
close $handle
abc -script flow/lib/abc_delay.script -constr $constraints -D $clock_period \
    {*}[concat {*}[lmap lib $map_libs { list -liberty $lib }]] {*}$dont_use_args

splitnets
opt_clean -purge
hilomap -singleton -hicell TIEHIx1_ASAP7_75t_[vt_suffix $flop_vt] H -locell TIELOx1_ASAP7_75t_[vt_suffix $flop_vt] L
insbuf -buf BUFx2_ASAP7_75t_[vt_suffix $flop_vt] A Y

# Black-box instances carry their module's parameters, which a gate-level netlist can't pass to a hardened block.
# The level above instantiates each block with its defaults, so they are dropped.
foreach name $black_boxes {
    set dump [file join $out_dir black_box_$name.il]
    tee -q -o $dump dump t:$name
    set handle [open $dump]
    set parameters {}
    foreach {match parameter} [regexp -all -inline -line {^\s*parameter\s+\\(\S+)} [read $handle]] {
        lappend parameters $parameter
    }
    close $handle
    foreach parameter [lsort -unique $parameters] {
        setparam -unset $parameter t:$name
    }
}

# reports and netlist
tee -o [file join $out_dir synth_check.txt] check -mapped
tee -o [file join $out_dir synth_stat.txt] stat {*}[concat {*}[lmap lib $map_libs { list -liberty $lib }]]
check -assert -mapped
write_verilog -noattr -noexpr -nohex -nodec [file join $out_dir 1_synth.v]
