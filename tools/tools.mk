# ------------------------------------------------------------------
# tools.mk  Tool paths and step commands of the pna flow
# ------------------------------------------------------------------

THREADS    ?= 4
GATESYN    ?= gatesyn
LAYPNR     ?= laypnr
EQCHECK    ?= eqcheck
OPENROAD   ?= openroad
PYTHON     ?= python3
TOOLS      := $(GATESYN) $(LAYPNR) $(EQCHECK) $(OPENROAD)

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

export PNA_TECH_LEF  = $(TECH_LEF)
export PNA_LEFS      = $(CELL_LEF) $(SRAM_LEFS)
export PNA_SLOW_LIBS = $(SLOW_LIBS)
export PNA_TYP_LIBS  = $(TYP_LIBS)
export PNA_FAST_LIBS = $(FAST_LIBS)

# ------------------------------------------------------------------
# Steps
# ------------------------------------------------------------------

# Synthesis: netlist, stages folder for the equivalence check, sources
synth_run   = $(GATESYN) tools/synth.tcl $(TOP) $(1) $(2) $(3)

# Layout: script, log. Every stage runs from the repository root.
layout_run  = $(LAYPNR) -exit -no_init -no_splash -threads $(THREADS) -log $(2) $(1)

# Pictures: the layout database is not readable by openroad, so it reads the DEF
picture_run = QT_QPA_PLATFORM=offscreen $(OPENROAD) -exit -no_init -no_splash -threads $(THREADS) $(1)

# Equivalence: reference of the RTL without the scan outputs, job folder, proof. eqcheck refuses a path through
# a symbolic link, so it runs in the real folder, and only its exit 0 is a proof.
eq_reference = $(GATESYN) ref --threads $(THREADS) --top $(TOP) $(foreach lib,$(SLOW_LIBS),--lib $(lib)) \
               --remove-port scan_out -o $(1) $(2)
eq_job       = $(PYTHON) tools/eqcheck_job.py $(1) $(2) $(3) $(4) $(SLOW_LIBS)
eq_run       = cd $$(realpath $(1)) && $(EQCHECK) --config job.yaml > run.log 2>&1
