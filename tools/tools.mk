# ------------------------------------------------------------------
# tools.mk  Tool paths and step commands of the pna flow
# ------------------------------------------------------------------

THREADS    ?= 4
GATESYN    ?= gatesyn
LAYPNR     ?= laypnr
EQCHECK    ?= eqcheck
OPENROAD   ?= openroad
POPPY      ?= poppy
PYTHON     ?= python3
TOOLS      := $(GATESYN) $(LAYPNR) $(EQCHECK) $(OPENROAD) $(POPPY)

# Kit views as sign-off reads them: the flow platform's copies where it has one, else the kit's own
FLOW_HOME  ?= /opt/orfs/flow
PLATFORM   ?= $(FLOW_HOME)/platforms/ihp-sg13g2
KIT        ?= /opt/pdk/ihp-sg13g2/libs.ref
SRAMS      := RM_IHPSG13_1P_256x32_c2_bm_bist RM_IHPSG13_1P_256x16_c2_bm_bist RM_IHPSG13_1P_256x48_c2_bm_bist
view        = $(firstword $(wildcard $(PLATFORM)/$(1)) $(KIT)/$(2)/$(1))
TECH_LEF   := $(call view,lef/sg13g2_tech.lef,sg13g2_stdcell)
CELL_LEF   := $(call view,lef/sg13g2_stdcell.lef,sg13g2_stdcell)
SRAM_LEFS  := $(foreach m,$(SRAMS),$(call view,lef/$(m).lef,sg13g2_sram))
SLOW_LIBS  := $(call view,lib/sg13g2_stdcell_slow_1p08V_125C.lib,sg13g2_stdcell) \
              $(foreach m,$(SRAMS),$(call view,lib/$(m)_slow_1p08V_125C.lib,sg13g2_sram))
TYP_LIBS   := $(call view,lib/sg13g2_stdcell_typ_1p20V_25C.lib,sg13g2_stdcell) \
              $(foreach m,$(SRAMS),$(call view,lib/$(m)_typ_1p20V_25C.lib,sg13g2_sram))
FAST_LIBS  := $(call view,lib/sg13g2_stdcell_fast_1p32V_m40C.lib,sg13g2_stdcell) \
              $(foreach m,$(SRAMS),$(call view,lib/$(m)_fast_1p32V_m55C.lib,sg13g2_sram))

# Simulation models of the kit
CELL_MODELS := $(KIT)/sg13g2_stdcell/verilog/sg13g2_udp.v $(KIT)/sg13g2_stdcell/verilog/sg13g2_stdcell.v
SRAM_MODELS := $(foreach m,$(SRAMS),$(KIT)/sg13g2_sram/verilog/$(m).v) \
               $(KIT)/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v

CELL_GDS   := $(call view,gds/sg13g2_stdcell.gds,sg13g2_stdcell)
SRAM_GDS   := $(foreach m,$(SRAMS),$(call view,gds/$(m).gds,sg13g2_sram))
LAYER_MAP  := $(PLATFORM)/sg13g2.map
RCX_RULES  := $(PLATFORM)/IHP_rcx_patterns.rules
KLAYOUT_PY ?= $(or $(PYTHON_EXE),$(PYTHON))

export PNA_TECH_LEF  = $(TECH_LEF)
export PNA_LEFS      = $(CELL_LEF) $(SRAM_LEFS)
export PNA_SLOW_LIBS = $(SLOW_LIBS)
export PNA_TYP_LIBS  = $(TYP_LIBS)
export PNA_FAST_LIBS = $(FAST_LIBS)
export PNA_RCX_RULES = $(RCX_RULES)
export PNA_LAYER_RC  = $(PLATFORM)/setRC.tcl

# ------------------------------------------------------------------
# Steps
# ------------------------------------------------------------------

# Synthesis: netlist, stages folder for the equivalence check, sources
synth_run   = $(GATESYN) tools/synth.tcl $(TOP) $(1) $(2) $(3)

# Synthesis of one unit for its area: top module, netlist, sources
unit_area_run = $(GATESYN) tools/unit_area.tcl $(1) $(2) $(3)

# Layout: script, log. Every stage runs from the repository root.
LAYOUT_THREADS ?= 8
layout_run  = $(LAYPNR) -exit -no_init -no_splash -threads $(LAYOUT_THREADS) -log $(2) $(1)

# Reports in openroad on a stage's DEF
report_run  = $(OPENROAD) -exit -no_init -no_splash -threads $(THREADS) $(1)

# GDS: the routed DEF streamed with the cells' layouts, in KLayout's Python
gds_run     = $(KLAYOUT_PY) scripts/merge_gds.py --def $(1) --map $(LAYER_MAP) --lef $(TECH_LEF) $(CELL_LEF) \
              $(SRAM_LEFS) --gds $(CELL_GDS) $(SRAM_GDS) --top $(TOP) --out $(2)

# Pictures: the layout database is not readable by openroad, so it reads the DEF
picture_run = QT_QPA_PLATFORM=offscreen $(OPENROAD) -exit -no_init -no_splash -threads $(THREADS) $(1)

# Equivalence: reference of the RTL without the scan outputs, job folder, proof. eqcheck refuses a path through
# a symbolic link, so it runs in the real folder, and only its exit 0 is a proof.
eq_reference = $(GATESYN) ref --threads $(THREADS) --top $(TOP) $(foreach lib,$(SLOW_LIBS),--lib $(lib)) \
               --remove-port scan_out -o $(1) $(2)
eq_job       = $(PYTHON) tools/eqcheck_job.py $(1) $(2) $(3) $(4) $(SLOW_LIBS)
eq_run       = cd $$(realpath $(1)) && $(EQCHECK) --config job.yaml > run.log 2>&1

# Sequential proof of a unit's design sources against its reference sources, both from reset
unit_proof   = $(PYTHON) tools/eqcheck_unit.py --gatesyn $(GATESYN) --eqcheck $(EQCHECK)

# Simulation: file list with its plusargs, top module, seed (1 when not given). Four states from X, and the cell
# models run without their specify blocks, which hold only zero delays and checks.
sim_run      = $(POPPY) sim -f $(1) --top $(2) --seed $(or $(3),1) -nospecify --threads $(THREADS)

# Timed simulation of a routed netlist: delays written by the timer from a Tcl script, then the simulator with
# the file list's SDF, from X and with negative check limits, as the kit's macros need them. The cells' timing
# checks report without making their flop unknown, so a flop that an edge meets inside its window keeps its old
# or takes its new value, as a flop that resolves does, and each bit of a bus may settle its own way.
STA           ?= sta
sdf_run        = $(STA) -exit -no_init $(1)
timed_sim_run  = $(POPPY) sim -f $(1) --top $(2) --seed 1 --timescale-override 1ns/1ps -neg_tchk +no_notifier \
                 --threads $(THREADS)
