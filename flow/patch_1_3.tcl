# Release 1.3: the metal-only patch of release 1.2's routed layout
#
# The change of function: APB register ID from 0x4F575201 to 0x4F575202, and IDCODE from 0x10A7E001 to
# 0x20A7E001 (Specification, identity registers). Four compare points differ between the netlists of the two
# releases (make cone-diff): the D inputs of u_regs.apb_prdata[0] and [1] on pclk, and of u_tap.dr_shift[28] and
# [29] on tck. Every other register, clock gate, macro input and output port keeps its function.
#
# Net names are those of 1.2's routed netlist. What each net holds was proved with z3 against the new netlist, on
# the condition that the register's clock gate is open (make cone-diff proves the patched netlist as a whole):
#   _047160_  word == A_ID, from the registered APB address (AND2 _089418_)
#   net2095   a read answer without write or error, which gates every bit of the read data (BUFx3 rebuffer2095)
#   _061949_  1.2's next value of apb_prdata[0], with ID bit 0 at 1 (AO32 _103352_)
#   _060936_  1.2's next value of apb_prdata[1], with ID bit 1 at 0
#   _039896_  Capture-DR with IDCODE selected (AND2 _082652_), which loads the IDCODE bits that are 1
#   _039722_  1.2's next value of dr_shift[29]: the shift of dr_shift[30] (NOR2 _082479_)
#   _039902_  1.2's next value of dr_shift[28]: the shift of dr_shift[29], or _039896_ (AO21 _082658_)
# Spares come from the clusters nearest the registers (doc/spare_map.csv); an AO22 computes A1&A2 | B1&B2.

# ID bit 0 goes from 1 to 0: apb_prdata[0] takes 1.2's value unless the word read is ID.
# Cluster c059 (205.7, 122.9 um), 10 um from apb_prdata[0]: its first inverter makes the complement of _047160_
# near the register, and its AO22 gives _061949_ & that; B1 and B2 stay on the cluster's tie-low net, so that product
# is 0. The complement _047161_ exists, but its wires run up to M7 and would have to be routed again.
set inv [eco_spare c059 inv0]
eco_connect $inv A _047160_
eco_connect $inv Y [eco_new_net eco13_not_id]
set ao22 [eco_spare c059 ao22]
eco_connect $ao22 A1 _061949_
eco_connect $ao22 A2 eco13_not_id
eco_connect $ao22 Y [eco_new_net eco13_prdata0_d]
eco_connect {u_regs.apb_prdata[0]$_DFFE_PP_} D eco13_prdata0_d

# ID bit 1 goes from 0 to 1: apb_prdata[1] takes 1.2's value, or 1 when the word read is ID.
# Cluster c077 (205.8, 145.2 um), 11 um from apb_prdata[1]: its AO22 gives _060936_ & 1 | _047160_ & net2095,
# with A2 moved to the cluster's tie-high net.
set ao22 [eco_spare c077 ao22]
eco_connect $ao22 A1 _060936_
eco_connect $ao22 A2 spare_c077_hi
eco_connect $ao22 B1 _047160_
eco_connect $ao22 B2 net2095
eco_connect $ao22 Y [eco_new_net eco13_prdata1_d]
eco_connect {u_regs.apb_prdata[1]$_DFFE_PP_} D eco13_prdata1_d

# IDCODE bit 28 goes from 1 to 0: dr_shift[28] no longer loads 1 on Capture-DR with IDCODE selected.
# AO21 _082658_ computes the shift term A1&A2 or the capture term B: B moves from _039896_ to the tie-low net of
# cluster c034, the nearest (6 um), which leaves the shift of dr_shift[29] alone.
eco_connect _082658_ B spare_c034_lo

# IDCODE bit 29 goes from 0 to 1: dr_shift[29] loads 1 on Capture-DR with IDCODE selected.
# Cluster c034 (121.6, 90.1 um), 6 um from dr_shift[29]: its AO22 gives _039722_ & 1 | _039896_ & 1, the shift of
# dr_shift[30] or the capture term, with A2 and B2 on the cluster's tie-high net.
set ao22 [eco_spare c034 ao22]
eco_connect $ao22 A1 _039722_
eco_connect $ao22 A2 spare_c034_hi
eco_connect $ao22 B1 _039896_
eco_connect $ao22 B2 spare_c034_hi
eco_connect $ao22 Y [eco_new_net eco13_dr29_d]
eco_connect {u_tap.dr_shift[29]$_DFFE_PP_} D eco13_dr29_d
