# Scan enable tree
# The SDC holds scan_en by case analysis, so repair_design would leave its
# net of some 6,000 pins unbuffered and global routing could not route it.
# The case is lifted while the design is repaired; later stages read it again
# from the stage's SDC.
unset_case_analysis [get_ports scan_en]
