# Implementation constraints: the functional mode with scan_en left free, so that the flow buffers scan_en and
# repairs hold on the scan paths. Sign-off times the func and shift modes from their own files.
# The flow copies this file into its results, so the functional file is found by the path that the flow exports.
source $::env(FHC_FUNC_SDC)
unset_case_analysis [get_ports scan_en]

# scan enable on clk
# scan_en settles well before capture, so one core period is a loose bound for its buffer tree.
set_input_delay {*}$core_clock -max 0 [get_ports scan_en]
set_input_delay {*}$core_clock -min 0 [get_ports scan_en]

# Hold margins of the implementation only
# Hold is last repaired at global route, on the router's parasitic estimate, which gives short nets up to twice
# their extracted capacitance and the long scan input nets up to 1.9 times; the extra load slows the data path,
# so hold reads better than sign-off's extraction (specification, section Hold at the SRAM inputs). Two classes
# lose more than the flow's 10 ps repair margin, and get more here. Sign-off keeps its own constraints.
#
# The core scan inputs drive a long net from the port to the first flop of their chain. In run full-14 they lost
# 8.2 to 31.6 ps between the estimate and the extraction, and scan_in[4] missed hold at FF by 6.7 ps in sign-off;
# every other input lost at most 9.5 ps. Their minimum input delay is 30 ps below sign-off's.
set_input_delay {*}$core_clock -min -30 $core_scan_inputs

# The SRAM inputs need 50 ps of hold, so their minimum paths are the longest in the block: in run full-14 they
# lost a median of 4.0 ps and up to 16.1 ps, and up to 19.5 ps in run full-9. Their clock pins take 12 ps more
# hold uncertainty. A pin's own uncertainty replaces the clock's for both checks, so setup is given again.
set sram_clock_pins [get_pins -of_objects [get_cells -filter "ref_name =~ fakeram_*"] -filter "name == clk"]
if {[llength $sram_clock_pins] != 7} {
  error "fhc_flow.sdc: [llength $sram_clock_pins] SRAM clock pins found, 7 expected"
}
set_clock_uncertainty -setup 27 $sram_clock_pins
set_clock_uncertainty -hold 20 $sram_clock_pins
