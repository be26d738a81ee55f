# chain 3 takes the scan input of chain 4
s/\.SI(scan_in\[3\])/.SI(scan_in[4])/
