# takes one template bank off the ground net, which the supply checks must catch
set inst [lindex [find_insts_of fakeram_256x128] end]
[$inst findITerm VSS] disconnect
