# Ilhabela-MOCO block settings

include = ["signoff/moco.limits.toml", "signoff/$rules.toml"]
design = "design.json"

# The rule decks: main_rules, or extra_rules for the kit's extra rules
[vars]
rules = "main_rules"

# Modes, the main one first
[[mode]]
name = "func"
sdc = ["flow/constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["flow/constraints/shift.sdc"]

[[mode]]
name = "capture"
sdc = ["flow/constraints/capture.sdc"]

[[mode]]
name = "bist"
sdc = ["flow/constraints/bist.sdc"]

# Snapshot banks. The kit has no fast view at -40 C, so the fast corner takes
# the macro's -55 C view.
[[macro]]
name = "RM_IHPSG13_1P_512x32_c2_bm_bist"
lib = { slow = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_1P_512x32_c2_bm_bist_slow_1p08V_125C.lib", typical = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_1P_512x32_c2_bm_bist_typ_1p20V_25C.lib", fast = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_1P_512x32_c2_bm_bist_fast_1p32V_m55C.lib" }

# APB handshake
[[crossing]]
scheme = "synchroniser"
from = ["req"]
reason = "APB request level, taken into the core by moco_sync in moco_regs"

[[crossing]]
scheme = "synchroniser"
from = ["ack"]
reason = "core acknowledge level, taken into the APB domain by moco_sync in moco_apb_bridge"

[[crossing]]
scheme = "qualified"
from = ["req_write", "req_addr", "req_wdata"]
reason = "loaded with req and held while it is open; the core uses them only after its synchronized req"

[[crossing]]
scheme = "synchroniser"
from = ["core_ready"]
reason = "core ready level, taken into the APB domain by moco_sync in moco_apb_bridge"

[[crossing]]
scheme = "qualified"
from = ["ack_rdata", "ack_slverr"]
reason = "loaded as ack rises and held until the bridge has dropped req, across a core reset too, since the core then serves nothing until it has seen req low; the bridge loads them only after its synchronized ack"

# Resets
[[crossing]]
scheme = "reset"
from = ["core_rst_n", "apb_rst_n"]
modes = ["func", "bist"]
reason = "outside pins, released through moco_reset_sync in their own domains"

[[crossing]]
scheme = "other"
from = ["core_rst_n", "apb_rst_n"]
modes = ["capture", "shift"]
reason = "test_mode bypasses both reset synchronizers, and the tester changes the resets only while the clocks are stopped"

# Memory test request
[[crossing]]
scheme = "synchroniser"
from = ["bist_en"]
modes = ["bist"]
reason = "outside pin, synchronized by moco_sync in moco_mbist"

# Scan
[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the flow swaps in scan registers and stitches the chains after placement; scan_out is tied low in the RTL until then"


# Supply taps: the TopMetal1 pins of flow/scripts/supply_pins.tcl, on the
# straps of a pair centred at one sixth, one half and five sixths of the die,
# VDD 5 um west and VSS 5 um east of each point, 5 um inside the north and
# south edges. The die is 3804.00 x 854.28 um; these points move with it.
[power]
mode = "func"
sources.VDD = [["TopMetal1", 629.00, 5.00], ["TopMetal1", 629.00, 849.28], ["TopMetal1", 1897.00, 5.00], ["TopMetal1", 1897.00, 849.28], ["TopMetal1", 3165.00, 5.00], ["TopMetal1", 3165.00, 849.28]]
sources.VSS = [["TopMetal1", 639.00, 5.00], ["TopMetal1", 639.00, 849.28], ["TopMetal1", 1907.00, 5.00], ["TopMetal1", 1907.00, 849.28], ["TopMetal1", 3175.00, 5.00], ["TopMetal1", 3175.00, 849.28]]

# Port budgets that the specification's limits leave to the constraints
[[timing.port]]
name = "bist_*"
modes = ["func", "capture", "bist"]
output_ns = [0.0, 3.8]

[[timing.port]]
name = "apb_p*"
modes = ["capture"]
input_ns = [0.0, 3.3]
output_ns = [0.0, 3.8]

[[timing.port]]
name = "scan_out*"
modes = ["func", "capture", "bist"]
output_ns = [0.0, 3.8]

[[timing.port]]
name = "test_phase"
modes = ["shift"]
output_ns = [0.0, 5.0]

