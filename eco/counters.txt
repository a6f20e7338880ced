# Counters that release 1.1 makes saturate
# counter       rule   register that steps it
track_drops     step   u_bitmap.track_dropped
run_drops       step   run_count[7]
record_drops    add    u_merge.merge_excess
