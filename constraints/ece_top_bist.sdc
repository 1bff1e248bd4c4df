# ============================================================================
# ece_top_bist.sdc
# Top-level constraints, memory BIST mode (ps, fF)
# ============================================================================

# The functional constraints apply, with the BIST-active register held at 1.
set ::ece_top_mode bist
source [file join [file dirname [info script]] ece_top_func.sdc]
