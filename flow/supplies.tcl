# Supplies of the cells that repair added after global placement
global_connect
