# functional constraints with the timebase inputs cut by a false path, so their budget has no path
source constraints/tuloma_fft.func.sdc
set_false_path -from [get_ports {timebase_in[*]}]
