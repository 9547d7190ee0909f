# Broken scan chain in the slice
cut_scan_input 1 400
