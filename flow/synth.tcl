# Synthesis of the whole design for the LFE5U-85F
yosys -import
set build [expr {[info exists ::env(BUILD)] ? $::env(BUILD) : "build"}]

read_slang -D SYNTHESIS --top fallow_rm_top flow/ecp5_blackboxes.v -F $build/synth/files.f
hierarchy -check -top fallow_rm_top
synth_ecp5 -top fallow_rm_top -nowidelut -json $build/synth/fallow_rm.json
tee -o $build/synth/utilization.txt stat
