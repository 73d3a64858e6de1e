# ==========================================================================
# model_bad.sed : moves the port arcs of dma_req_valid in a timing model
# ==========================================================================
# A 1 goes ahead of the first digit of every table of the pin, so that
# -2.56 becomes -12.56 and 0.31 becomes 10.31.
/pin("dma_req_valid")/,/pin("dma_req_write")/ s/values("\(-\{0,1\}\)\([0-9]\)/values("\11\2/
