FREQUENCY NET "clk_sdram" 100 MHz;
FREQUENCY NET "clk_usb" 50 MHz;
FREQUENCY PORT "osc" 25 MHz;
LOCATE COMP "osc" SITE "A19";
LOCATE COMP "sdram_dq[0]" SITE "C18";
LOCATE COMP "sdram_dq[1]" SITE "D17";
LOCATE COMP "sdram_dq[2]" SITE "E16";
LOCATE COMP "sdram_dq[3]" SITE "F16";
LOCATE COMP "data[0]" SITE "A12";
LOCATE COMP "data[1]" SITE "A13";
LOCATE COMP "data[2]" SITE "B13";
LOCATE COMP "data[3]" SITE "C13";
LOCATE COMP "data[4]" SITE "A7";
LOCATE COMP "data[5]" SITE "A8";
LOCATE COMP "data[6]" SITE "B12";
LOCATE COMP "data[7]" SITE "C12";
LOCATE COMP "enable" SITE "L20";
LOCATE COMP "force_off" SITE "M20";
LOCATE COMP "read_back[0]" SITE "M19";
LOCATE COMP "read_back[1]" SITE "L16";
LOCATE COMP "read_back[2]" SITE "L17";
LOCATE COMP "read_back[3]" SITE "L18";
LOCATE COMP "usb_fifoadr1" SITE "T3";
LOCATE COMP "usb_select" SITE "T2";
