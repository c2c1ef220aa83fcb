# read data of the status register bits that the flags take
u_apb.read_value[5]
u_apb.read_value[6]
