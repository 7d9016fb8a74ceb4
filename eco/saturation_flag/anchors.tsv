# Stub anchors chosen by hand: net, instance, pin
u_reg_file._01808_	u_reg_file._07005_	B1
