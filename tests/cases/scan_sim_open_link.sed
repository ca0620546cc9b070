# Cut the scan input of the AXI awready register from its chain
/\\u_axi\.awready_q\$_SDFF_PN0_ /,/;/ s/\.SI([^)]*)/.SI(1'b0)/
