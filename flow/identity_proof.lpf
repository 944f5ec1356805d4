# oscillator
LOCATE COMP "osc_clk" SITE "A6";
IOBUF PORT "osc_clk" IO_TYPE=LVCMOS33;
FREQUENCY PORT "osc_clk" 25 MHZ;
# reset and leds
LOCATE COMP "board_rst_n" SITE "D8";
IOBUF PORT "board_rst_n" IO_TYPE=LVCMOS33 PULLMODE=UP;
LOCATE COMP "led_link[0]" SITE "A12";
LOCATE COMP "led_link[1]" SITE "A13";
LOCATE COMP "led_link[2]" SITE "B13";
LOCATE COMP "led_link[3]" SITE "C13";
LOCATE COMP "led_act[0]" SITE "D13";
LOCATE COMP "led_act[1]" SITE "E13";
LOCATE COMP "led_act[2]" SITE "A14";
LOCATE COMP "led_act[3]" SITE "C14";
IOBUF PORT "led_link[0]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=SLOW;
IOBUF PORT "led_link[1]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=SLOW;
IOBUF PORT "led_link[2]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=SLOW;
IOBUF PORT "led_link[3]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=SLOW;
IOBUF PORT "led_act[0]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=SLOW;
IOBUF PORT "led_act[1]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=SLOW;
IOBUF PORT "led_act[2]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=SLOW;
IOBUF PORT "led_act[3]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=SLOW;
