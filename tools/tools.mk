# ============================================================================
# tools.mk : synthesis and layout tools of the build
# ============================================================================

# ---------------------------------------------------------------- synthesis
SYNTHESIS_EXE = /usr/local/bin/gatesyn
SYNTHESIS     = $(SYNTHESIS_EXE) tools/synth.tcl

# ---------------------------------------------------------------- layout
# The stock flow runs its stages on this binary, which takes OpenROAD's
# command line and scripts.
export OPENROAD_EXE = /usr/local/bin/laypnr
LAYOUT              = $(OPENROAD_EXE) -exit -no_init -threads $(THREADS)

# ---------------------------------------------------------------- pictures
# The layout tool draws no pictures, so OpenROAD draws them from a DEF.
PICTURE = QT_QPA_PLATFORM=offscreen /usr/local/bin/openroad -exit -no_init
