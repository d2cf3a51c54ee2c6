set mode scan
source constraints/partition.sdc
