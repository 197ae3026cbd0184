# The router's repair buffers nets into and over hardened blocks, and nets
# that switching neighbours could disturb, which no limit of sign-off asks
# for: at the top's global route that took 6,510 buffers on 5,482 nets, and
# 1,055 without it. The setting is kept in the database for later stages.
set_signoff_parts -noise_cures 0
