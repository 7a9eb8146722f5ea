# Small flat case with every path into the shards cut

source [file join [file dirname [info script]] flat_case.sdc]
set_false_path -through [get_pins u_shard*/din]
