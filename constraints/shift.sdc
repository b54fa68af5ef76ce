# Shift mode
set ::sdc_mode shift
source constraints/beam_search_decoder.sdc
