VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN coupled ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 200000 100000 ) ;
COMPONENTS 8 ;
    - launch sky130_fd_sc_hd__dfxtp_1 + PLACED ( 10120 10880 ) N ;
    - weak sky130_fd_sc_hd__inv_1 + PLACED ( 30360 10880 ) N ;
    - capture sky130_fd_sc_hd__dfrtp_1 + PLACED ( 170200 10880 ) N ;
    - reset_driver sky130_fd_sc_hd__buf_1 + PLACED ( 10120 38080 ) N ;
    - aggressor_source sky130_fd_sc_hd__dfxtp_1 + PLACED ( 10120 65280 ) N ;
    - aggressor_driver sky130_fd_sc_hd__buf_8 + PLACED ( 30360 65280 ) N ;
    - aggressor_sink sky130_fd_sc_hd__dfxtp_1 + PLACED ( 170200 65280 ) N ;
    - output_driver sky130_fd_sc_hd__buf_2 + PLACED ( 185380 10880 ) N ;
END COMPONENTS
PINS 5 ;
    - clk + NET clk + DIRECTION INPUT + USE SIGNAL + PLACED ( 0 50000 ) N + LAYER met3 ( -300 -300 ) ( 300 300 ) ;
    - data_in + NET data_in + DIRECTION INPUT + USE SIGNAL + PLACED ( 0 20000 ) N + LAYER met3 ( -300 -300 ) ( 300 300 ) ;
    - toggle_in + NET toggle_in + DIRECTION INPUT + USE SIGNAL + PLACED ( 0 70000 ) N + LAYER met3 ( -300 -300 ) ( 300 300 ) ;
    - rst_n + NET rst_n + DIRECTION INPUT + USE SIGNAL + PLACED ( 0 40000 ) N + LAYER met3 ( -300 -300 ) ( 300 300 ) ;
    - data_out + NET data_out + DIRECTION OUTPUT + USE SIGNAL + PLACED ( 200000 20000 ) N + LAYER met3 ( -300 -300 ) ( 300 300 ) ;
END PINS
NETS 11 ;
    - clk ( PIN clk ) ( launch CLK ) ( capture CLK ) ( aggressor_source CLK ) ( aggressor_sink CLK ) + USE CLOCK ;
    - data_in ( PIN data_in ) ( launch D ) ;
    - toggle_in ( PIN toggle_in ) ( aggressor_source D ) ;
    - rst_n ( PIN rst_n ) ( reset_driver A ) ;
    - launched ( launch Q ) ( weak A ) ;
    - victim ( weak Y ) ( capture D ) ;
    - reset ( reset_driver X ) ( capture RESET_B ) ;
    - aggressor_in ( aggressor_source Q ) ( aggressor_driver A ) ;
    - aggressor ( aggressor_driver X ) ( aggressor_sink D ) ;
    - captured ( capture Q ) ( output_driver A ) ;
    - data_out ( output_driver X ) ( PIN data_out ) ;
END NETS
END DESIGN
