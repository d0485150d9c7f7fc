# Router settings for the layout stages after placement

# The router's repair also buffers nets that switching neighbours may slow
# down (resets, inputs of blocks, wires over the tiles), which no limit of
# the project asks for. At the top that added some 3,900 buffers at global
# route, so these cures are off.
set_signoff_parts -noise_cures 0
