# ----------------------------------------------------------------------------
# last_fault_netlist.txt  Release 1.6 netlist patch, STATUS.LAST_FAULT
# ----------------------------------------------------------------------------
# Applied to release 1.5's final layout. 'spare INST MASTER' takes a placed
# spare cell, 'break INST/PIN net NAME' takes a pin off a net, 'connect
# INST/PIN REF' puts it on the net of REF: 'pin INST/PIN', the net on that
# pin of the released layout, or 'new INST/PIN', a pin that this patch uses.
#
# hrdata[9] is the inverter _38368_ of the AND5 _38367_, which reads 0 when
# STATUS is read. The spare OA21 passes the AND5 through except in a STATUS
# read, where it also needs status_result_fault low:
#   Y = _38367_/Y & (~(read & index == STATUS) | ~status_result_fault)

spare      spare_07_oa21          OA21x2_ASAP7_75t_R

# Off the cluster's tie net
break      spare_07_oa21/A1       net spare_07_low
break      spare_07_oa21/A2       net spare_07_low
break      spare_07_oa21/B        net spare_07_low

# Inputs: STATUS read select (low), result fault (low), read data bit 9
connect    spare_07_oa21/A1       pin _38305_/Y
connect    spare_07_oa21/A2       pin u_cdc.status_result_fault$_SDFF_PP0_/QN
connect    spare_07_oa21/B        pin _38367_/Y

# Output: the inverter in front of the port buffer of hrdata[9]
break      _38368_/A              net _10977_
connect    _38368_/A              new spare_07_oa21/Y
