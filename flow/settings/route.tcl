# Global routing capacity left for the detailed router, by level. Over the
# lanes the top's M6 carries only long straight wires to the east edge, with
# no pins in between, so none of it is held back there. With a quarter held
# back the global route overflowed on M6 over the east lanes and spilled onto
# M2 and M4 (121,460 overflow, against 24,585 without).
#
# In the top's west region, 3,225 nets cross the top edge of the walker's
# band within 66 um: the attribute bus, prep and walker to issue, the
# broadcast to the south rows, the rate table and the walker's own logic,
# against about 2,700 vertical tracks with a quarter held back. M5 and M7
# carry long vertical wires there with few pin accesses, so only a tenth of
# them is held back (84 overflow after 10 rounds, against 749).
set layer_adjustment {rast_lane {{M2-M5 0.3}} rast_top {{M2-M7 0.25} {M6 0.0} {M5 0.1} {M7 0.1}}}

# Overflow rounds of the global router. The top's first routed pass leaves
# what overflow remains after its rounds to the detailed router, and the
# global-route report lists it. Each of the top's rounds takes about two
# minutes, and after ten of them the overflow lies on one line.
set groute_iterations {rast_lane 100 rast_top 15}
set groute_allow_congestion {rast_lane 0 rast_top 1}

# Hold repair on the global route. With the incremental router open, the
# top's router reroutes the nets of each hold buffer as it is inserted, and
# 1,108 endpoints had not finished a first iteration after 20 minutes, so
# the top's hold is repaired after the tree and on the routed database.
set groute_hold_repair {rast_lane 1 rast_top 0}

# detailed routing
set droute_end_iter 64

# detailed routing is the longest stage, so it gets more threads, pinned as well
set droute_threads 8
