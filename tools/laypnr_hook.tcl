# The router's repair also buffers nets against crosstalk, which no limit of
# this block asks for, and at this size that filled the channels: turn it off.
set_signoff_parts -noise_cures 0
