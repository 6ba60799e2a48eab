# ============================================================================
# versions.mk : tool versions held in the content stamps
# ============================================================================

# A new tool release changes the stamps, so no stage built by the old one is
# taken over.
SYNTHESIS_VERSION = $(shell $(SYNTHESIS_EXE) --version)
LAYOUT_VERSION    = $(shell $(OPENROAD_EXE) -version)
