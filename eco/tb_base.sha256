38caed52c4267fdce759ffd44dbaae99a36f15ffc3588d7150420dd5444ac746  tb/plrx_tb.sv
c2feae7b509e297fd683e744e99c509fe003402e69ae9ab9239f172caf204538  tb/run.sh
