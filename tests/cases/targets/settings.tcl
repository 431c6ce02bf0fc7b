# Scan settings of the target cases
set scan_chains    2
set scan_in_port   scan_in
set scan_out_port  scan_out
set lockup_master  DLLx1_ASAP7_75t_R
