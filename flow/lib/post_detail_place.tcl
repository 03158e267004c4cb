# Supplies for the buffers that repair added after global placement
global_connect
