# CROSSTALK REPAIR
# Sign-off times no crosstalk and no limit asks for repair against it, so the layout tool's cures of nets
# that switching neighbours could throw stay off. Left on, they put about 31,700 buffers on the top's nets
# into and over the tiles and SRAMs at global routing.
set_signoff_parts -noise_cures 0
