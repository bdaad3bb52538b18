# Deliberately bad input: the burst markers lose their output delays
/set_output_delay .*\$markers/d
