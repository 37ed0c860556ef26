# ============================================================================
# handoff.mk : layout tool command of the hand-off views
# ============================================================================

HANDOFF_PNR = $(PNR_EXE) -no_init -threads $(HANDOFF_THREADS) -exit
