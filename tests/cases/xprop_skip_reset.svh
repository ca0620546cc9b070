// Cluster 0 reset never asserted, bits: apb, fab, clus3 to clus0
localparam logic [5:0] SKIP_RESET = 6'b000001;
