# Repair buffers no net against crosstalk, which no limit of the partition asks for.
set_signoff_parts -noise_cures 0
