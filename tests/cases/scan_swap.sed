# chain 3 takes the scan input of chain 4, at its first flop or, where the
# port has an input buffer, at that buffer
s/\.SI(scan_in\[3\])/.SI(scan_in[4])/
s/\.A(scan_in\[3\])/.A(scan_in[4])/
