# Supply connections after placement

# connect the supply pins of buffers that placement and repair added
global_connect
