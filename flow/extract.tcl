# ----------------------------------------------------------------------------
# extract.tcl  Parasitics of a routed database for its repair
# ----------------------------------------------------------------------------
# The slow and fast extractions, with sign-off's rules, that a round of the
# routed repair (flow/eco.tcl) reads: 5_2_extract of the detailed route, and
# 5_3_extract to 5_5_extract of the three functional repair rounds after
# their antenna repair. The stage comes from
# RIS_EXTRACT_STAGE (flow/flow.mk). The database is not written:
# extract_parasitics rewrites every wire in its own order, and a detailed
# route of such a database reads shorts and unconnected pins on nets that
# were never touched.

set ::clock_tree_built 1
source flow/setup.tcl
set stage $::env(RIS_EXTRACT_STAGE)
load_stage $stage.odb

source flow/parasitics.tcl
extract_corners [dict get {5_2_route 5_2_extract 5_3_antennas 5_3_extract 5_4_antennas 5_4_extract
                            5_5_antennas 5_5_extract} $stage]
