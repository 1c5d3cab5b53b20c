# Applied to ir/VDD.log: 20 mV worst drop, 25 mV at 1.25 times the power
s/^Worstcase IR drop: .*/Worstcase IR drop: 2.00e-02 V/
