+test=metal1_registers
