# =============================================================================
# ucidmx.toml    Sign-off configuration of the ucidmx block
# =============================================================================

include  = ["signoff/ucidmx.limits.toml", "signoff/ucidmx_power.toml", "signoff/grade_$grade.toml"]
patience = 4

# Speed grade, 120 unless set by -D grade=125
[vars]
grade = "120"

[files]
synth = "build/synth/ucidmx.v"
odb   = "build/final/ucidmx.odb"
gds   = "build/final/ucidmx.gds"

# ----------------------------------------------------------------------------
# Modes
# ----------------------------------------------------------------------------

[[mode]]
name = "func"
sdc  = ["constraints/ucidmx_func.sdc"]
vars = { core_clk_period = "$period" }

[[mode]]
name = "scan_shift"
sdc  = ["constraints/ucidmx_scan_shift.sdc"]
vars = { core_clk_period = "$period" }

[[mode]]
name = "scan_capture"
sdc  = ["constraints/ucidmx_scan_capture.sdc"]
vars = { core_clk_period = "$period" }

# ----------------------------------------------------------------------------
# Bench
# ----------------------------------------------------------------------------

# The same bench with the checks bound to the clock-gate cell and the
# survivor memory, which the main bench may not reach inside the design for
[[extra_bench]]
top      = "ucidmx_tb"
files    = ["tb/ucidmx_protocol_check.sv", "tb/ucidmx_tb.sv", "tb/ucidmx_cell_check.sv"]
plusargs = ["+test=testmode", "+test=fields"]

# ----------------------------------------------------------------------------
# Macros
# ----------------------------------------------------------------------------

[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"
lib  = { slow = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_1P_512x64_c2_bm_bist_slow_1p08V_125C.lib", typical = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_1P_512x64_c2_bm_bist_typ_1p20V_25C.lib", fast = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_1P_512x64_c2_bm_bist_fast_1p32V_m55C.lib" }

[[macro]]
name = "RM_IHPSG13_1P_256x64_c2_bm_bist"
lib  = { slow = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_1P_256x64_c2_bm_bist_slow_1p08V_125C.lib", typical = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_1P_256x64_c2_bm_bist_typ_1p20V_25C.lib", fast = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_1P_256x64_c2_bm_bist_fast_1p32V_m55C.lib" }

# ----------------------------------------------------------------------------
# Crossings
# ----------------------------------------------------------------------------

[[crossing]]
scheme = "reset"
from   = ["core_rst_n"]
modes  = ["func"]
reason = "asynchronous reset from the chip, released through the two-stage synchronizer"

[[crossing]]
scheme = "other"
from   = ["core_rst_n"]
modes  = ["scan_shift", "scan_capture"]
reason = "test_mode bypasses the reset synchronizer so that the tester controls the reset directly"

# ----------------------------------------------------------------------------
# Structure
# ----------------------------------------------------------------------------

[[allow]]
what   = "unread_input"
names  = ["s_axis_sb_tdata[60]", "s_axis_sb_tdata[61]", "s_axis_sb_tdata[62]", "s_axis_sb_tdata[63]"]
reason = "bits 63:60 of a soft-bit beat are reserved and sent as zero (interface specification, beat formats)"

# ----------------------------------------------------------------------------
# Scan
# ----------------------------------------------------------------------------

[[inserted]]
hold   = { scan_en = 0, test_mode = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan chains are stitched after placement; the RTL carries the scan ports with outputs tied low"

# ----------------------------------------------------------------------------
# Hand-off views
# ----------------------------------------------------------------------------

# The committed abstract, models and stand-alone constraints of each grade
# and mode, which make views must rebuild
[[rebuilt]]
committed = "views/ucidmx.lef"
built     = "build/views/ucidmx.lef"

[[rebuilt]]
committed = "views/ucidmx_slow.lib"
built     = "build/views/ucidmx_slow.lib"

[[rebuilt]]
committed = "views/ucidmx_fast.lib"
built     = "build/views/ucidmx_fast.lib"

[[rebuilt]]
committed = "views/constraints/ucidmx_120_func.sdc"
built     = "build/views/constraints/ucidmx_120_func.sdc"

[[rebuilt]]
committed = "views/constraints/ucidmx_120_scan_shift.sdc"
built     = "build/views/constraints/ucidmx_120_scan_shift.sdc"

[[rebuilt]]
committed = "views/constraints/ucidmx_120_scan_capture.sdc"
built     = "build/views/constraints/ucidmx_120_scan_capture.sdc"

[[rebuilt]]
committed = "views/constraints/ucidmx_125_func.sdc"
built     = "build/views/constraints/ucidmx_125_func.sdc"

[[rebuilt]]
committed = "views/constraints/ucidmx_125_scan_shift.sdc"
built     = "build/views/constraints/ucidmx_125_scan_shift.sdc"

[[rebuilt]]
committed = "views/constraints/ucidmx_125_scan_capture.sdc"
built     = "build/views/constraints/ucidmx_125_scan_capture.sdc"
