`verilator_config
// Lint waivers for the whole-design -Wall run

// PLL outputs that the design leaves open
lint_off -rule PINMISSING -file "*rtl/top/clock_plls.sv"

// the selector's last-group flag is not needed by the carrier core
lint_off -rule PINCONNECTEMPTY -file "*rtl/core/carrier_core.sv" -match "*grp_last*"

// slot contexts are passed whole and each unit reads only its own fields
lint_off -rule UNUSEDSIGNAL -file "*rtl/core/frame_writer.sv"
lint_off -rule UNUSEDSIGNAL -file "*rtl/core/re_mapper.sv"
lint_off -rule UNUSEDSIGNAL -file "*rtl/core/re_mask.sv"

// crossing resets are released on the core clock, so the core may also use them synchronously
lint_off -rule SYNCASYNCNET -file "*rtl/top/fallow_rm_top.sv"
lint_off -rule SYNCASYNCNET -file "*rtl/tx/frame_buffer.sv"

// a port name that C++ also uses
lint_off -rule SYMRSVDWORD -file "*rtl/core/re_mapper.sv"

// the testbench's cell models are only there to resolve the primitives
lint_off -file "*tests/tb/*"

// the link reset is released on the word clock, so the margin logic also uses it synchronously
lint_off -rule SYNCASYNCNET -file "*rtl/rx/rx_margin.sv"

// the testbench's delay line takes its delay from the cell model at run time
lint_off -rule ZERODLY -file "*tests/tb/delay_line.sv"
