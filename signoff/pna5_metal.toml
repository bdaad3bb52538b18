# ------------------------------------------------------------------
# pna5_metal.toml  Sign-off of the metal-only trial change of pna5
# ------------------------------------------------------------------

include = ["signoff/pna5.limits.toml", "signoff/pna_power.toml"]
design  = "build/pna5_metal/source/design.json"

# The updated kit's views, as eco/kit.mk writes them
[vars]
kit = "build/kit"

# The patched copy's own synthesis is the reference of the change.
[files]
synth = "build/pna5_metal/synth.v"
def   = "build/pna5_metal/final.def"
gds   = "build/pna5_metal/final.gds"

# The change reconnects cells on metal and via layers only, so the released layout's base layers stay as they are.
[frozen]
start  = "build/pna5/final.def"
keep   = ["base_layers", "pins", "pin_order", "outline"]
reason = "a metal-only change of release 5.0: cells, fill, pins and outline are those of the routed pna5"

# ------------------------------------------------------------------
# Modes
# ------------------------------------------------------------------

[[mode]]
name = "func"
sdc  = ["constraints/pna_func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/pna_shift.sdc"]

# ------------------------------------------------------------------
# SRAMs
# ------------------------------------------------------------------

[[macro]]
name = "RM_IHPSG13_1P_256x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x16_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x48_c2_bm_bist"

[[timing.macro_pin]]
name   = ["power0.u_sram/A_DOUT*", "power1.u_sram/A_DOUT*"]
reason = "the flow platform's Liberty of RM_IHPSG13_1P_256x48_c2_bm_bist gives A_DOUT a max_capacitance of 6.4e-14 pF, a unit slip for the kit's 0.064 pF, so the SDC sets 0.064"

# ------------------------------------------------------------------
# Scan
# ------------------------------------------------------------------

[[inserted]]
hold   = { scan_en = 0, test_mode = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops and chains are added in the layout, after synthesis"

# ------------------------------------------------------------------
# Crossings
# ------------------------------------------------------------------

# Test modes bypass the reset synchronizers, so the resets have an entry of their own there.
[[crossing]]
scheme = "other"
from   = ["rst_n", "host_rst_n"]
modes  = ["shift"]
reason = "test_mode passes both resets straight to the registers so that the tester controls them"

[[crossing]]
scheme = "reset"
from   = ["rst_n", "host_rst_n"]
modes  = ["func"]
reason = "asynchronous resets of clk and host_clk, released through their own synchronizers"

[[crossing]]
scheme = "synchroniser"
from   = ["u_fifo.write_gray", "u_fifo.write_state", "u_fifo.read_gray", "u_fifo.read_state"]
reason = "Gray pointers and Gray-coded flush states of the readout FIFO"

[[crossing]]
scheme = "synchroniser"
from   = ["u_core_reset.stage2", "u_host_reset.stage2"]
reason = "each domain's synchronized reset, caught in the other domain to flush the readout FIFO"

[[crossing]]
scheme = "qualified"
from   = ["u_fifo.store"]
reason = "FIFO words read by the host through a mux that the synchronized write pointer qualifies"

# ------------------------------------------------------------------
# Updated kit
# ------------------------------------------------------------------

[platform]
lef = [
    "$kit/lef/sg13g2_tech.lef",
    "$FLOW_HOME/platforms/ihp-sg13g2/lef/sg13g2_stdcell.lef",
    "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lef/RM_IHPSG13_1P_256x32_c2_bm_bist.lef",
    "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lef/RM_IHPSG13_1P_256x16_c2_bm_bist.lef",
    "$FLOW_HOME/platforms/ihp-sg13g2/lef/RM_IHPSG13_1P_256x48_c2_bm_bist.lef",
]

[[corner]]
name = "slow_1p08V_125C"
lib  = "$kit/lib/sg13g2_stdcell_slow_1p08V_125C.lib"
rcx  = "$kit/IHP_rcx_patterns.rules"

[[corner]]
name = "typ_1p20V_25C"
lib  = "$kit/lib/sg13g2_stdcell_typ_1p20V_25C.lib"
rcx  = "$kit/IHP_rcx_patterns.rules"

[[corner]]
name = "fast_1p32V_m40C"
lib  = "$kit/lib/sg13g2_stdcell_fast_1p32V_m40C.lib"
rcx  = "$kit/IHP_rcx_patterns.rules"

# The sign-off faults stay with pna5.toml, whose design they are written for; this design is a generated copy.
