# Tie the scan enable of the partition's reset register low, so that it takes D while the chain shifts
/\\fab_rst_q\$_DFF_P_ /,/;/ s/\.SE([^)]*)/.SE(1'b0)/
