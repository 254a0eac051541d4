# Scan shift in the flow's own sessions, sourced after open.tcl
#
# The kit's clock gates (ICGx*) carry two conditional CLK -> GCLK arcs that
# model the falling edge only, beside the unconditional arc that carries
# both edges. OpenSTA drops the unconditional arc once a condition is known
# to be on. The shift constraints hold scan_en at 1, which reaches every
# gate's SE, and ENA + !ENA * SE is then always 1: the rising edge of scan_clk
# stopped at every gate, and in the partition's shift sessions 10,570 of
# 12,164 scan inputs, the first flops behind the scan_in ports among them,
# were never timed (runs/shift_gate_arcs.rst). In a session of mode shift the
# gates' SE is held at 0 before the constraints are read, so that the
# condition rests on ENA, the unconditional arc stays, and the port budgets'
# mean arrival counts the gated registers too. The constraints themselves are
# not changed: the sign-off command times the gated registers from them.

proc hold_gates_open_in_shift {mode} {
    if {$mode ne "shift"} return
    set pins [get_pins -of_objects [get_cells -hierarchical -filter "ref_name =~ ICG*"] \
                  -filter "direction == input && lib_pin_name == SE"]
    # each gate's SE is then held against the value that scan_en carries
    suppress_message STA 1521
    if {[llength $pins]} { set_case_analysis 0 $pins }
    puts "shift: SE held at 0 on [llength $pins] clock gates in this session"
}
