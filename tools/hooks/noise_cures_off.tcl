# Cures against switching neighbours off, before the repairs of global routing
set_signoff_parts -noise_cures 0
