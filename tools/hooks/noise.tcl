# no repeaters against switching neighbours, which no sign-off limit asks for
set_signoff_parts -noise_cures 0
