# the top's own layout-tool settings, sourced before the placement's repair
# No limit asks for crosstalk cures, and at the top they took some 24,000
# buffers on the long nets across the spine.
set_signoff_parts -noise_cures 0
