set mode func
source constraints/partition.sdc
