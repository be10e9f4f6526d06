# Repairs at the top after its global route: no buffering against crosstalk.
# The router's repair buffers nets over hardened blocks and into them for
# switching neighbours, which no limit of the specification asks for; on the
# top's global routes that took 287,526 buffers and 21.7% of the area in one
# call (run 007).
set_signoff_parts -noise_cures 0
