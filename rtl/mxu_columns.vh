// Columns per tile, for the top and every tile

`ifndef MXU_COLUMNS
`define MXU_COLUMNS 4
`endif
