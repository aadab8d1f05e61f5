VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN swapped ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 1000000 1000000 ) ;

COMPONENTS 8 ;
- u_pad_smp_data_1 sg13g2_IOPadIn + PLACED ( 300000 140000 ) N ;
- u_pad_smp_data_0 sg13g2_IOPadIn + PLACED ( 400000 140000 ) N ;
- u_pad_smp_clk sg13g2_IOPadIn + PLACED ( 500000 140000 ) N ;
- u_pad_vdd_n0 sg13g2_IOPadVdd + PLACED ( 400000 680000 ) FS ;
- IO_BOND_u_pad_smp_data_1 bondpad_70x70 + PLACED ( 305000 70000 ) N ;
- IO_BOND_u_pad_smp_data_0 bondpad_70x70 + PLACED ( 405000 70000 ) N ;
- IO_BOND_u_pad_smp_clk bondpad_70x70 + PLACED ( 505000 70000 ) N ;
- IO_BOND_u_pad_vdd_n0 bondpad_70x70 + PLACED ( 405000 860000 ) N ;
END COMPONENTS

PINS 4 ;
- smp_data[0] + NET smp_data[0] + DIRECTION INPUT + USE SIGNAL ;
- smp_data[1] + NET smp_data[1] + DIRECTION INPUT + USE SIGNAL ;
- smp_clk + NET smp_clk + DIRECTION INPUT + USE SIGNAL ;
- VDD + NET VDD + SPECIAL + DIRECTION INOUT + USE POWER ;
END PINS

SPECIALNETS 1 ;
- VDD ( PIN VDD ) ( u_pad_vdd_n0 vdd ) + USE POWER ;
END SPECIALNETS

NETS 3 ;
- smp_data[0] ( PIN smp_data[0] ) ( u_pad_smp_data_0 pad ) ( IO_BOND_u_pad_smp_data_0 pad ) ;
- smp_data[1] ( PIN smp_data[1] ) ( u_pad_smp_data_1 pad ) ( IO_BOND_u_pad_smp_data_1 pad ) ;
- smp_clk ( PIN smp_clk ) ( u_pad_smp_clk pad ) ( IO_BOND_u_pad_smp_clk pad ) ;
END NETS

END DESIGN
