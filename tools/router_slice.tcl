# Router settings of the top
# The router's repair also buffers nets against crosstalk, which no limit asks
# for: over the partitions it added 19,364 buffers and overflowed the top, so
# that repair is turned off.
set_signoff_parts -noise_cures 0
