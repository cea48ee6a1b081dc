violation type: Short
	srcs: net:in_valid inst:u_block
	bbox = (50.4000, 1357.3400) - (52.1200, 1357.5400) on Layer Metal3
