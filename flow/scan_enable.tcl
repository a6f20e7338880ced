# Scan enable paths in repair

# Drop the paths from scan_en
# Sign-off holds scan_en by case analysis in both modes, so its paths to the
# SE pins are never timed there. Left free for repair, they would be timed
# at the functional period, which the 2.8 ns buffer chain from placement
# to every SE pin misses by far.
set_false_path -from [get_ports scan_en]
