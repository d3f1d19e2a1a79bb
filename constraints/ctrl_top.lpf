SYSCONFIG CONFIG_IOVOLTAGE=3.3 COMPRESS_CONFIG=ON;

# reference and internal clocks
FREQUENCY PORT "clk_ref" 25 MHz;
FREQUENCY NET "clk_sdram" 100 MHz;
FREQUENCY NET "clk_sdram_out" 100 MHz;
FREQUENCY NET "clk_bank" 75 MHz;
FREQUENCY NET "clk_core" 50 MHz;
FREQUENCY NET "clk_tx" 125 MHz;
FREQUENCY NET "clk_tx90" 125 MHz;

# reference and reset
LOCATE COMP "clk_ref" SITE "W25";
IOBUF PORT "clk_ref" IO_TYPE=LVCMOS33;
LOCATE COMP "reset_n" SITE "AA22";
IOBUF PORT "reset_n" IO_TYPE=LVCMOS33 PULLMODE=UP;

# sdram, clk_sdram and clk_sdram_out
LOCATE COMP "sdram_dq[0]" SITE "C23";
IOBUF PORT "sdram_dq[0]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
LOCATE COMP "sdram_dq[1]" SITE "C24";
IOBUF PORT "sdram_dq[1]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
LOCATE COMP "sdram_dq[2]" SITE "D23";
IOBUF PORT "sdram_dq[2]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
LOCATE COMP "sdram_dq[3]" SITE "D24";
IOBUF PORT "sdram_dq[3]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
LOCATE COMP "sdram_dq[4]" SITE "B26";
IOBUF PORT "sdram_dq[4]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
LOCATE COMP "sdram_dq[5]" SITE "B24";
IOBUF PORT "sdram_dq[5]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
LOCATE COMP "sdram_dq[6]" SITE "D25";
IOBUF PORT "sdram_dq[6]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
LOCATE COMP "sdram_dq[7]" SITE "E26";
IOBUF PORT "sdram_dq[7]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
LOCATE COMP "sdram_dqm[0]" SITE "E24";
IOBUF PORT "sdram_dqm[0]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
LOCATE COMP "sdram_dq[8]" SITE "F22";
IOBUF PORT "sdram_dq[8]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
LOCATE COMP "sdram_dq[9]" SITE "F23";
IOBUF PORT "sdram_dq[9]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
LOCATE COMP "sdram_dq[10]" SITE "H21";
IOBUF PORT "sdram_dq[10]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
LOCATE COMP "sdram_dq[11]" SITE "J21";
IOBUF PORT "sdram_dq[11]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
LOCATE COMP "sdram_dq[12]" SITE "K21";
IOBUF PORT "sdram_dq[12]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
LOCATE COMP "sdram_dq[13]" SITE "H23";
IOBUF PORT "sdram_dq[13]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
LOCATE COMP "sdram_dq[14]" SITE "L22";
IOBUF PORT "sdram_dq[14]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
LOCATE COMP "sdram_dq[15]" SITE "K22";
IOBUF PORT "sdram_dq[15]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
LOCATE COMP "sdram_dqm[1]" SITE "J23";
IOBUF PORT "sdram_dqm[1]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
LOCATE COMP "sdram_dq[16]" SITE "H24";
IOBUF PORT "sdram_dq[16]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
LOCATE COMP "sdram_dq[17]" SITE "J24";
IOBUF PORT "sdram_dq[17]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
LOCATE COMP "sdram_dq[18]" SITE "H25";
IOBUF PORT "sdram_dq[18]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
LOCATE COMP "sdram_dq[19]" SITE "H26";
IOBUF PORT "sdram_dq[19]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
LOCATE COMP "sdram_dq[20]" SITE "K25";
IOBUF PORT "sdram_dq[20]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
LOCATE COMP "sdram_dq[21]" SITE "J26";
IOBUF PORT "sdram_dq[21]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
LOCATE COMP "sdram_dq[22]" SITE "K24";
IOBUF PORT "sdram_dq[22]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
LOCATE COMP "sdram_dq[23]" SITE "L24";
IOBUF PORT "sdram_dq[23]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
LOCATE COMP "sdram_dqm[2]" SITE "L25";
IOBUF PORT "sdram_dqm[2]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
LOCATE COMP "sdram_dq[24]" SITE "P23";
IOBUF PORT "sdram_dq[24]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
LOCATE COMP "sdram_dq[25]" SITE "P22";
IOBUF PORT "sdram_dq[25]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
LOCATE COMP "sdram_dq[26]" SITE "P21";
IOBUF PORT "sdram_dq[26]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
LOCATE COMP "sdram_dq[27]" SITE "N23";
IOBUF PORT "sdram_dq[27]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
LOCATE COMP "sdram_dq[28]" SITE "R23";
IOBUF PORT "sdram_dq[28]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
LOCATE COMP "sdram_dq[29]" SITE "T22";
IOBUF PORT "sdram_dq[29]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
LOCATE COMP "sdram_dq[30]" SITE "R21";
IOBUF PORT "sdram_dq[30]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
LOCATE COMP "sdram_dq[31]" SITE "T23";
IOBUF PORT "sdram_dq[31]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
LOCATE COMP "sdram_dqm[3]" SITE "V23";
IOBUF PORT "sdram_dqm[3]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
LOCATE COMP "sdram_a[0]" SITE "T24";
IOBUF PORT "sdram_a[0]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
LOCATE COMP "sdram_a[1]" SITE "U24";
IOBUF PORT "sdram_a[1]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
LOCATE COMP "sdram_a[2]" SITE "R24";
IOBUF PORT "sdram_a[2]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
LOCATE COMP "sdram_a[3]" SITE "P24";
IOBUF PORT "sdram_a[3]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
LOCATE COMP "sdram_a[4]" SITE "P25";
IOBUF PORT "sdram_a[4]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
LOCATE COMP "sdram_a[5]" SITE "P26";
IOBUF PORT "sdram_a[5]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
LOCATE COMP "sdram_a[6]" SITE "T25";
IOBUF PORT "sdram_a[6]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
LOCATE COMP "sdram_a[7]" SITE "R26";
IOBUF PORT "sdram_a[7]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
LOCATE COMP "sdram_a[8]" SITE "U25";
IOBUF PORT "sdram_a[8]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
LOCATE COMP "sdram_a[9]" SITE "U26";
IOBUF PORT "sdram_a[9]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
LOCATE COMP "sdram_a[10]" SITE "T26";
IOBUF PORT "sdram_a[10]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
LOCATE COMP "sdram_a[11]" SITE "V24";
IOBUF PORT "sdram_a[11]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
LOCATE COMP "sdram_a[12]" SITE "W26";
IOBUF PORT "sdram_a[12]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
LOCATE COMP "sdram_clk" SITE "V26";
IOBUF PORT "sdram_clk" IO_TYPE=LVCMOS33 DRIVE=12 SLEWRATE=FAST;
LOCATE COMP "sdram_ba[0]" SITE "U22";
IOBUF PORT "sdram_ba[0]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
LOCATE COMP "sdram_ba[1]" SITE "U21";
IOBUF PORT "sdram_ba[1]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
LOCATE COMP "sdram_cke" SITE "U23";
IOBUF PORT "sdram_cke" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
LOCATE COMP "sdram_cs_n" SITE "W23";
IOBUF PORT "sdram_cs_n" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
LOCATE COMP "sdram_ras_n" SITE "V21";
IOBUF PORT "sdram_ras_n" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
LOCATE COMP "sdram_cas_n" SITE "W22";
IOBUF PORT "sdram_cas_n" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
LOCATE COMP "sdram_we_n" SITE "W21";
IOBUF PORT "sdram_we_n" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;

# rgmii port 0, rgmii0_rxc and clk_tx
FREQUENCY PORT "rgmii0_rxc" 125 MHz;
LOCATE COMP "rgmii0_rxc" SITE "N6";
IOBUF PORT "rgmii0_rxc" IO_TYPE=LVCMOS25;
LOCATE COMP "rgmii0_rx_ctl" SITE "M6";
IOBUF PORT "rgmii0_rx_ctl" IO_TYPE=LVCMOS25;
LOCATE COMP "rgmii0_rxd[0]" SITE "M4";
IOBUF PORT "rgmii0_rxd[0]" IO_TYPE=LVCMOS25;
LOCATE COMP "rgmii0_rxd[1]" SITE "K4";
IOBUF PORT "rgmii0_rxd[1]" IO_TYPE=LVCMOS25;
LOCATE COMP "rgmii0_rxd[2]" SITE "L4";
IOBUF PORT "rgmii0_rxd[2]" IO_TYPE=LVCMOS25;
LOCATE COMP "rgmii0_rxd[3]" SITE "K5";
IOBUF PORT "rgmii0_rxd[3]" IO_TYPE=LVCMOS25;
LOCATE COMP "rgmii0_txc" SITE "F2";
IOBUF PORT "rgmii0_txc" IO_TYPE=LVCMOS25 DRIVE=8 SLEWRATE=FAST;
LOCATE COMP "rgmii0_tx_ctl" SITE "F1";
IOBUF PORT "rgmii0_tx_ctl" IO_TYPE=LVCMOS25 DRIVE=8 SLEWRATE=FAST;
LOCATE COMP "rgmii0_txd[0]" SITE "E4";
IOBUF PORT "rgmii0_txd[0]" IO_TYPE=LVCMOS25 DRIVE=8 SLEWRATE=FAST;
LOCATE COMP "rgmii0_txd[1]" SITE "F3";
IOBUF PORT "rgmii0_txd[1]" IO_TYPE=LVCMOS25 DRIVE=8 SLEWRATE=FAST;
LOCATE COMP "rgmii0_txd[2]" SITE "D2";
IOBUF PORT "rgmii0_txd[2]" IO_TYPE=LVCMOS25 DRIVE=8 SLEWRATE=FAST;
LOCATE COMP "rgmii0_txd[3]" SITE "E1";
IOBUF PORT "rgmii0_txd[3]" IO_TYPE=LVCMOS25 DRIVE=8 SLEWRATE=FAST;
LOCATE COMP "rgmii0_mdc" SITE "D4";
IOBUF PORT "rgmii0_mdc" IO_TYPE=LVCMOS25 DRIVE=4 SLEWRATE=SLOW;
LOCATE COMP "rgmii0_mdio" SITE "D3";
IOBUF PORT "rgmii0_mdio" IO_TYPE=LVCMOS25 DRIVE=4 SLEWRATE=SLOW PULLMODE=UP;
LOCATE COMP "rgmii0_phy_rst_n" SITE "B1";
IOBUF PORT "rgmii0_phy_rst_n" IO_TYPE=LVCMOS25 DRIVE=4 SLEWRATE=SLOW;
LOCATE COMP "rgmii0_int_n" SITE "B3";
IOBUF PORT "rgmii0_int_n" IO_TYPE=LVCMOS25 PULLMODE=UP;

# rgmii port 1, rgmii1_rxc and clk_tx
FREQUENCY PORT "rgmii1_rxc" 125 MHz;
LOCATE COMP "rgmii1_rxc" SITE "H2";
IOBUF PORT "rgmii1_rxc" IO_TYPE=LVCMOS25;
LOCATE COMP "rgmii1_rx_ctl" SITE "K2";
IOBUF PORT "rgmii1_rx_ctl" IO_TYPE=LVCMOS25;
LOCATE COMP "rgmii1_rxd[0]" SITE "J1";
IOBUF PORT "rgmii1_rxd[0]" IO_TYPE=LVCMOS25;
LOCATE COMP "rgmii1_rxd[1]" SITE "K3";
IOBUF PORT "rgmii1_rxd[1]" IO_TYPE=LVCMOS25;
LOCATE COMP "rgmii1_rxd[2]" SITE "L3";
IOBUF PORT "rgmii1_rxd[2]" IO_TYPE=LVCMOS25;
LOCATE COMP "rgmii1_rxd[3]" SITE "L2";
IOBUF PORT "rgmii1_rxd[3]" IO_TYPE=LVCMOS25;
LOCATE COMP "rgmii1_txc" SITE "P4";
IOBUF PORT "rgmii1_txc" IO_TYPE=LVCMOS25 DRIVE=8 SLEWRATE=FAST;
LOCATE COMP "rgmii1_tx_ctl" SITE "P5";
IOBUF PORT "rgmii1_tx_ctl" IO_TYPE=LVCMOS25 DRIVE=8 SLEWRATE=FAST;
LOCATE COMP "rgmii1_txd[0]" SITE "P6";
IOBUF PORT "rgmii1_txd[0]" IO_TYPE=LVCMOS25 DRIVE=8 SLEWRATE=FAST;
LOCATE COMP "rgmii1_txd[1]" SITE "N4";
IOBUF PORT "rgmii1_txd[1]" IO_TYPE=LVCMOS25 DRIVE=8 SLEWRATE=FAST;
LOCATE COMP "rgmii1_txd[2]" SITE "R4";
IOBUF PORT "rgmii1_txd[2]" IO_TYPE=LVCMOS25 DRIVE=8 SLEWRATE=FAST;
LOCATE COMP "rgmii1_txd[3]" SITE "T5";
IOBUF PORT "rgmii1_txd[3]" IO_TYPE=LVCMOS25 DRIVE=8 SLEWRATE=FAST;
LOCATE COMP "rgmii1_mdc" SITE "R6";
IOBUF PORT "rgmii1_mdc" IO_TYPE=LVCMOS25 DRIVE=4 SLEWRATE=SLOW;
LOCATE COMP "rgmii1_mdio" SITE "T4";
IOBUF PORT "rgmii1_mdio" IO_TYPE=LVCMOS25 DRIVE=4 SLEWRATE=SLOW PULLMODE=UP;
LOCATE COMP "rgmii1_phy_rst_n" SITE "V4";
IOBUF PORT "rgmii1_phy_rst_n" IO_TYPE=LVCMOS25 DRIVE=4 SLEWRATE=SLOW;
LOCATE COMP "rgmii1_int_n" SITE "U5";
IOBUF PORT "rgmii1_int_n" IO_TYPE=LVCMOS25 PULLMODE=UP;

# qspi host port, qspi_sclk
FREQUENCY PORT "qspi_sclk" 25 MHz;
LOCATE COMP "qspi_sclk" SITE "A12";
IOBUF PORT "qspi_sclk" IO_TYPE=LVCMOS33;
LOCATE COMP "qspi_cs_n" SITE "B11";
IOBUF PORT "qspi_cs_n" IO_TYPE=LVCMOS33 PULLMODE=UP;
LOCATE COMP "qspi_io[0]" SITE "C11";
IOBUF PORT "qspi_io[0]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
LOCATE COMP "qspi_io[1]" SITE "E11";
IOBUF PORT "qspi_io[1]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
LOCATE COMP "qspi_io[2]" SITE "D11";
IOBUF PORT "qspi_io[2]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
LOCATE COMP "qspi_io[3]" SITE "A11";
IOBUF PORT "qspi_io[3]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
LOCATE COMP "host_irq_n" SITE "A10";
IOBUF PORT "host_irq_n" IO_TYPE=LVCMOS33 DRIVE=4 SLEWRATE=SLOW;

# digital i/o, clk_core
LOCATE COMP "dio[0]" SITE "A2";
IOBUF PORT "dio[0]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=SLOW;
LOCATE COMP "dio[1]" SITE "A3";
IOBUF PORT "dio[1]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=SLOW;
LOCATE COMP "dio[2]" SITE "B4";
IOBUF PORT "dio[2]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=SLOW;
LOCATE COMP "dio[3]" SITE "A4";
IOBUF PORT "dio[3]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=SLOW;
LOCATE COMP "dio[4]" SITE "D5";
IOBUF PORT "dio[4]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=SLOW;
LOCATE COMP "dio[5]" SITE "C5";
IOBUF PORT "dio[5]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=SLOW;
LOCATE COMP "dio[6]" SITE "E6";
IOBUF PORT "dio[6]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=SLOW;
LOCATE COMP "dio[7]" SITE "D6";
IOBUF PORT "dio[7]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=SLOW;
LOCATE COMP "dio[8]" SITE "C6";
IOBUF PORT "dio[8]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=SLOW;
LOCATE COMP "dio[9]" SITE "B6";
IOBUF PORT "dio[9]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=SLOW;
LOCATE COMP "dio[10]" SITE "A5";
IOBUF PORT "dio[10]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=SLOW;
LOCATE COMP "dio[11]" SITE "A6";
IOBUF PORT "dio[11]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=SLOW;
LOCATE COMP "dio[12]" SITE "A8";
IOBUF PORT "dio[12]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=SLOW;
LOCATE COMP "dio[13]" SITE "A9";
IOBUF PORT "dio[13]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=SLOW;
LOCATE COMP "dio[14]" SITE "B8";
IOBUF PORT "dio[14]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=SLOW;
LOCATE COMP "dio[15]" SITE "C8";
IOBUF PORT "dio[15]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=SLOW;
LOCATE COMP "dio[16]" SITE "E8";
IOBUF PORT "dio[16]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=SLOW;
LOCATE COMP "dio[17]" SITE "D8";
IOBUF PORT "dio[17]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=SLOW;
LOCATE COMP "dio[18]" SITE "D9";
IOBUF PORT "dio[18]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=SLOW;
LOCATE COMP "dio[19]" SITE "C9";
IOBUF PORT "dio[19]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=SLOW;
LOCATE COMP "dio[20]" SITE "E10";
IOBUF PORT "dio[20]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=SLOW;
LOCATE COMP "dio[21]" SITE "D10";
IOBUF PORT "dio[21]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=SLOW;
LOCATE COMP "dio[22]" SITE "C10";
IOBUF PORT "dio[22]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=SLOW;
LOCATE COMP "dio[23]" SITE "B10";
IOBUF PORT "dio[23]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=SLOW;
LOCATE COMP "dio[24]" SITE "E13";
IOBUF PORT "dio[24]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=SLOW;
LOCATE COMP "dio[25]" SITE "E14";
IOBUF PORT "dio[25]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=SLOW;
LOCATE COMP "dio[26]" SITE "D13";
IOBUF PORT "dio[26]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=SLOW;
LOCATE COMP "dio[27]" SITE "D14";
IOBUF PORT "dio[27]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=SLOW;
LOCATE COMP "dio[28]" SITE "C13";
IOBUF PORT "dio[28]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=SLOW;
LOCATE COMP "dio[29]" SITE "C14";
IOBUF PORT "dio[29]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=SLOW;
LOCATE COMP "dio[30]" SITE "B13";
IOBUF PORT "dio[30]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=SLOW;
LOCATE COMP "dio[31]" SITE "B14";
IOBUF PORT "dio[31]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=SLOW;
LOCATE COMP "dio[32]" SITE "A14";
IOBUF PORT "dio[32]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=SLOW;
LOCATE COMP "dio[33]" SITE "A15";
IOBUF PORT "dio[33]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=SLOW;
LOCATE COMP "dio[34]" SITE "D16";
IOBUF PORT "dio[34]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=SLOW;
LOCATE COMP "dio[35]" SITE "E16";
IOBUF PORT "dio[35]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=SLOW;
LOCATE COMP "dio[36]" SITE "B16";
IOBUF PORT "dio[36]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=SLOW;
LOCATE COMP "dio[37]" SITE "C16";
IOBUF PORT "dio[37]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=SLOW;
LOCATE COMP "dio[38]" SITE "A16";
IOBUF PORT "dio[38]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=SLOW;
LOCATE COMP "dio[39]" SITE "A17";
IOBUF PORT "dio[39]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=SLOW;
LOCATE COMP "dio[40]" SITE "B17";
IOBUF PORT "dio[40]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=SLOW;
LOCATE COMP "dio[41]" SITE "C17";
IOBUF PORT "dio[41]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=SLOW;
LOCATE COMP "dio[42]" SITE "D17";
IOBUF PORT "dio[42]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=SLOW;
LOCATE COMP "dio[43]" SITE "E17";
IOBUF PORT "dio[43]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=SLOW;
LOCATE COMP "dio[44]" SITE "C18";
IOBUF PORT "dio[44]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=SLOW;
LOCATE COMP "dio[45]" SITE "D18";
IOBUF PORT "dio[45]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=SLOW;
LOCATE COMP "dio[46]" SITE "E19";
IOBUF PORT "dio[46]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=SLOW;
LOCATE COMP "dio[47]" SITE "D19";
IOBUF PORT "dio[47]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=SLOW;
LOCATE COMP "dio[48]" SITE "C19";
IOBUF PORT "dio[48]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=SLOW;
LOCATE COMP "dio[49]" SITE "B19";
IOBUF PORT "dio[49]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=SLOW;
LOCATE COMP "dio[50]" SITE "A18";
IOBUF PORT "dio[50]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=SLOW;
LOCATE COMP "dio[51]" SITE "A19";
IOBUF PORT "dio[51]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=SLOW;
LOCATE COMP "dio[52]" SITE "A21";
IOBUF PORT "dio[52]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=SLOW;
LOCATE COMP "dio[53]" SITE "A22";
IOBUF PORT "dio[53]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=SLOW;
LOCATE COMP "dio[54]" SITE "B21";
IOBUF PORT "dio[54]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=SLOW;
LOCATE COMP "dio[55]" SITE "C21";
IOBUF PORT "dio[55]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=SLOW;
LOCATE COMP "dio[56]" SITE "D21";
IOBUF PORT "dio[56]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=SLOW;
LOCATE COMP "dio[57]" SITE "E21";
IOBUF PORT "dio[57]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=SLOW;
LOCATE COMP "dio[58]" SITE "C22";
IOBUF PORT "dio[58]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=SLOW;
LOCATE COMP "dio[59]" SITE "D22";
IOBUF PORT "dio[59]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=SLOW;
LOCATE COMP "dio[60]" SITE "A23";
IOBUF PORT "dio[60]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=SLOW;
LOCATE COMP "dio[61]" SITE "B23";
IOBUF PORT "dio[61]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=SLOW;
LOCATE COMP "dio[62]" SITE "A24";
IOBUF PORT "dio[62]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=SLOW;
LOCATE COMP "dio[63]" SITE "A25";
IOBUF PORT "dio[63]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=SLOW;
