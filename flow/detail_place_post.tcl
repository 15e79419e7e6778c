# Supplies of the buffers that the timing-driven global placement inserted:
# the grid's connections were made before they existed, and without this
# they stay open until the clock tree stage
global_connect
