Pins and clocks
---------------

The image occupies five I/O banks of the LFE5U-85F in the CABGA554 package. Both
RGMII ports sit on the left side at 2.5 V, port 0 in bank 7 and port 1 in bank 6,
so that the PHYs share one VCCIO rail. The SDRAM and the 25 MHz reference take
banks 2 and 3 on the right side at 3.3 V, the digital I/O lines and the QSPI host
port take banks 0 and 1 on the top at 3.3 V, and the reset input is placed in
bank 4. Sites and banks are taken from the Trellis database of the device, and
the grade 7 part uses the same pin file.

+------+--------+-------+-------------------------------------+------+-----------+
| Bank | Side   | VCCIO | Use                                 | Used | Available |
+======+========+=======+=====================================+======+===========+
| 0    | top    | 3.3 V | QSPI, DIO[23:0]                     | 31   | 32        |
+------+--------+-------+-------------------------------------+------+-----------+
| 1    | top    | 3.3 V | DIO[63:24]                          | 40   | 40        |
+------+--------+-------+-------------------------------------+------+-----------+
| 2    | right  | 3.3 V | SDRAM DQ[15:0], DQM[1:0]            | 18   | 32        |
+------+--------+-------+-------------------------------------+------+-----------+
| 3    | right  | 3.3 V | SDRAM DQ[31:16], DQM[3:2], address, | 40   | 48        |
|      |        |       | command and clock, reference clock  |      |           |
+------+--------+-------+-------------------------------------+------+-----------+
| 4    | bottom | 3.3 V | reset                               | 1    | 14        |
+------+--------+-------+-------------------------------------+------+-----------+
| 6    | left   | 2.5 V | RGMII port 1                        | 16   | 48        |
+------+--------+-------+-------------------------------------+------+-----------+
| 7    | left   | 2.5 V | RGMII port 0                        | 16   | 32        |
+------+--------+-------+-------------------------------------+------+-----------+

Each SDRAM byte lane and its DQM are placed in one DQS group of the right side
(DQ[7:0] in group 17, DQ[15:8] in group 41, DQ[23:16] in group 53, DQ[31:24] in
group 77), so that a lane shares one column of I/O logic and its traces stay
short and matched. The address, bank and command pins and the SDRAM clock
fill group 89 and the rest of group 77. The reference clock enters on
LRC_GPLL0T_IN (W25), the dedicated input of the PLL in the lower right corner,
and W24 beside it is left free. Each RGMII receive clock enters on the primary
clock pin of its bank (PCLKT7_0 and PCLKT6_0), with its data pins in the
neighbouring DQS group, and the transmit pins share the next group. QSPI SCLK
enters on PCLKT0_0 (A12). Its complement pin A13 is the one pin of banks 0 and 1
left unused.

Pin table
~~~~~~~~~

Every port of ``ctrl_top`` appears here exactly once. The constraint file must
agree with this table and with the device database, which ``make check-lpf``
verifies.

+------------------+------+------+-------+----------+-----------+
| Signal           | Site | Bank | VCCIO | IO_TYPE  | Direction |
+==================+======+======+=======+==========+===========+
| clk_ref          | W25  | 3    | 3.3   | LVCMOS33 | input     |
+------------------+------+------+-------+----------+-----------+
| reset_n          | AA22 | 4    | 3.3   | LVCMOS33 | input     |
+------------------+------+------+-------+----------+-----------+
| sdram_dq[0]      | C23  | 2    | 3.3   | LVCMOS33 | inout     |
+------------------+------+------+-------+----------+-----------+
| sdram_dq[1]      | C24  | 2    | 3.3   | LVCMOS33 | inout     |
+------------------+------+------+-------+----------+-----------+
| sdram_dq[2]      | D23  | 2    | 3.3   | LVCMOS33 | inout     |
+------------------+------+------+-------+----------+-----------+
| sdram_dq[3]      | D24  | 2    | 3.3   | LVCMOS33 | inout     |
+------------------+------+------+-------+----------+-----------+
| sdram_dq[4]      | B26  | 2    | 3.3   | LVCMOS33 | inout     |
+------------------+------+------+-------+----------+-----------+
| sdram_dq[5]      | B24  | 2    | 3.3   | LVCMOS33 | inout     |
+------------------+------+------+-------+----------+-----------+
| sdram_dq[6]      | D25  | 2    | 3.3   | LVCMOS33 | inout     |
+------------------+------+------+-------+----------+-----------+
| sdram_dq[7]      | E26  | 2    | 3.3   | LVCMOS33 | inout     |
+------------------+------+------+-------+----------+-----------+
| sdram_dqm[0]     | E24  | 2    | 3.3   | LVCMOS33 | output    |
+------------------+------+------+-------+----------+-----------+
| sdram_dq[8]      | F22  | 2    | 3.3   | LVCMOS33 | inout     |
+------------------+------+------+-------+----------+-----------+
| sdram_dq[9]      | F23  | 2    | 3.3   | LVCMOS33 | inout     |
+------------------+------+------+-------+----------+-----------+
| sdram_dq[10]     | H21  | 2    | 3.3   | LVCMOS33 | inout     |
+------------------+------+------+-------+----------+-----------+
| sdram_dq[11]     | J21  | 2    | 3.3   | LVCMOS33 | inout     |
+------------------+------+------+-------+----------+-----------+
| sdram_dq[12]     | K21  | 2    | 3.3   | LVCMOS33 | inout     |
+------------------+------+------+-------+----------+-----------+
| sdram_dq[13]     | H23  | 2    | 3.3   | LVCMOS33 | inout     |
+------------------+------+------+-------+----------+-----------+
| sdram_dq[14]     | L22  | 2    | 3.3   | LVCMOS33 | inout     |
+------------------+------+------+-------+----------+-----------+
| sdram_dq[15]     | K22  | 2    | 3.3   | LVCMOS33 | inout     |
+------------------+------+------+-------+----------+-----------+
| sdram_dqm[1]     | J23  | 2    | 3.3   | LVCMOS33 | output    |
+------------------+------+------+-------+----------+-----------+
| sdram_dq[16]     | H24  | 3    | 3.3   | LVCMOS33 | inout     |
+------------------+------+------+-------+----------+-----------+
| sdram_dq[17]     | J24  | 3    | 3.3   | LVCMOS33 | inout     |
+------------------+------+------+-------+----------+-----------+
| sdram_dq[18]     | H25  | 3    | 3.3   | LVCMOS33 | inout     |
+------------------+------+------+-------+----------+-----------+
| sdram_dq[19]     | H26  | 3    | 3.3   | LVCMOS33 | inout     |
+------------------+------+------+-------+----------+-----------+
| sdram_dq[20]     | K25  | 3    | 3.3   | LVCMOS33 | inout     |
+------------------+------+------+-------+----------+-----------+
| sdram_dq[21]     | J26  | 3    | 3.3   | LVCMOS33 | inout     |
+------------------+------+------+-------+----------+-----------+
| sdram_dq[22]     | K24  | 3    | 3.3   | LVCMOS33 | inout     |
+------------------+------+------+-------+----------+-----------+
| sdram_dq[23]     | L24  | 3    | 3.3   | LVCMOS33 | inout     |
+------------------+------+------+-------+----------+-----------+
| sdram_dqm[2]     | L25  | 3    | 3.3   | LVCMOS33 | output    |
+------------------+------+------+-------+----------+-----------+
| sdram_dq[24]     | P23  | 3    | 3.3   | LVCMOS33 | inout     |
+------------------+------+------+-------+----------+-----------+
| sdram_dq[25]     | P22  | 3    | 3.3   | LVCMOS33 | inout     |
+------------------+------+------+-------+----------+-----------+
| sdram_dq[26]     | P21  | 3    | 3.3   | LVCMOS33 | inout     |
+------------------+------+------+-------+----------+-----------+
| sdram_dq[27]     | N23  | 3    | 3.3   | LVCMOS33 | inout     |
+------------------+------+------+-------+----------+-----------+
| sdram_dq[28]     | R23  | 3    | 3.3   | LVCMOS33 | inout     |
+------------------+------+------+-------+----------+-----------+
| sdram_dq[29]     | T22  | 3    | 3.3   | LVCMOS33 | inout     |
+------------------+------+------+-------+----------+-----------+
| sdram_dq[30]     | R21  | 3    | 3.3   | LVCMOS33 | inout     |
+------------------+------+------+-------+----------+-----------+
| sdram_dq[31]     | T23  | 3    | 3.3   | LVCMOS33 | inout     |
+------------------+------+------+-------+----------+-----------+
| sdram_dqm[3]     | V23  | 3    | 3.3   | LVCMOS33 | output    |
+------------------+------+------+-------+----------+-----------+
| sdram_a[0]       | T24  | 3    | 3.3   | LVCMOS33 | output    |
+------------------+------+------+-------+----------+-----------+
| sdram_a[1]       | U24  | 3    | 3.3   | LVCMOS33 | output    |
+------------------+------+------+-------+----------+-----------+
| sdram_a[2]       | R24  | 3    | 3.3   | LVCMOS33 | output    |
+------------------+------+------+-------+----------+-----------+
| sdram_a[3]       | P24  | 3    | 3.3   | LVCMOS33 | output    |
+------------------+------+------+-------+----------+-----------+
| sdram_a[4]       | P25  | 3    | 3.3   | LVCMOS33 | output    |
+------------------+------+------+-------+----------+-----------+
| sdram_a[5]       | P26  | 3    | 3.3   | LVCMOS33 | output    |
+------------------+------+------+-------+----------+-----------+
| sdram_a[6]       | T25  | 3    | 3.3   | LVCMOS33 | output    |
+------------------+------+------+-------+----------+-----------+
| sdram_a[7]       | R26  | 3    | 3.3   | LVCMOS33 | output    |
+------------------+------+------+-------+----------+-----------+
| sdram_a[8]       | U25  | 3    | 3.3   | LVCMOS33 | output    |
+------------------+------+------+-------+----------+-----------+
| sdram_a[9]       | U26  | 3    | 3.3   | LVCMOS33 | output    |
+------------------+------+------+-------+----------+-----------+
| sdram_a[10]      | T26  | 3    | 3.3   | LVCMOS33 | output    |
+------------------+------+------+-------+----------+-----------+
| sdram_a[11]      | V24  | 3    | 3.3   | LVCMOS33 | output    |
+------------------+------+------+-------+----------+-----------+
| sdram_a[12]      | W26  | 3    | 3.3   | LVCMOS33 | output    |
+------------------+------+------+-------+----------+-----------+
| sdram_clk        | V26  | 3    | 3.3   | LVCMOS33 | output    |
+------------------+------+------+-------+----------+-----------+
| sdram_ba[0]      | U22  | 3    | 3.3   | LVCMOS33 | output    |
+------------------+------+------+-------+----------+-----------+
| sdram_ba[1]      | U21  | 3    | 3.3   | LVCMOS33 | output    |
+------------------+------+------+-------+----------+-----------+
| sdram_cke        | U23  | 3    | 3.3   | LVCMOS33 | output    |
+------------------+------+------+-------+----------+-----------+
| sdram_cs_n       | W23  | 3    | 3.3   | LVCMOS33 | output    |
+------------------+------+------+-------+----------+-----------+
| sdram_ras_n      | V21  | 3    | 3.3   | LVCMOS33 | output    |
+------------------+------+------+-------+----------+-----------+
| sdram_cas_n      | W22  | 3    | 3.3   | LVCMOS33 | output    |
+------------------+------+------+-------+----------+-----------+
| sdram_we_n       | W21  | 3    | 3.3   | LVCMOS33 | output    |
+------------------+------+------+-------+----------+-----------+
| rgmii0_rxc       | N6   | 7    | 2.5   | LVCMOS25 | input     |
+------------------+------+------+-------+----------+-----------+
| rgmii0_rx_ctl    | M6   | 7    | 2.5   | LVCMOS25 | input     |
+------------------+------+------+-------+----------+-----------+
| rgmii0_rxd[0]    | M4   | 7    | 2.5   | LVCMOS25 | input     |
+------------------+------+------+-------+----------+-----------+
| rgmii0_rxd[1]    | K4   | 7    | 2.5   | LVCMOS25 | input     |
+------------------+------+------+-------+----------+-----------+
| rgmii0_rxd[2]    | L4   | 7    | 2.5   | LVCMOS25 | input     |
+------------------+------+------+-------+----------+-----------+
| rgmii0_rxd[3]    | K5   | 7    | 2.5   | LVCMOS25 | input     |
+------------------+------+------+-------+----------+-----------+
| rgmii0_txc       | F2   | 7    | 2.5   | LVCMOS25 | output    |
+------------------+------+------+-------+----------+-----------+
| rgmii0_tx_ctl    | F1   | 7    | 2.5   | LVCMOS25 | output    |
+------------------+------+------+-------+----------+-----------+
| rgmii0_txd[0]    | E4   | 7    | 2.5   | LVCMOS25 | output    |
+------------------+------+------+-------+----------+-----------+
| rgmii0_txd[1]    | F3   | 7    | 2.5   | LVCMOS25 | output    |
+------------------+------+------+-------+----------+-----------+
| rgmii0_txd[2]    | D2   | 7    | 2.5   | LVCMOS25 | output    |
+------------------+------+------+-------+----------+-----------+
| rgmii0_txd[3]    | E1   | 7    | 2.5   | LVCMOS25 | output    |
+------------------+------+------+-------+----------+-----------+
| rgmii0_mdc       | D4   | 7    | 2.5   | LVCMOS25 | output    |
+------------------+------+------+-------+----------+-----------+
| rgmii0_mdio      | D3   | 7    | 2.5   | LVCMOS25 | inout     |
+------------------+------+------+-------+----------+-----------+
| rgmii0_phy_rst_n | B1   | 7    | 2.5   | LVCMOS25 | output    |
+------------------+------+------+-------+----------+-----------+
| rgmii0_int_n     | B3   | 7    | 2.5   | LVCMOS25 | input     |
+------------------+------+------+-------+----------+-----------+
| rgmii1_rxc       | H2   | 6    | 2.5   | LVCMOS25 | input     |
+------------------+------+------+-------+----------+-----------+
| rgmii1_rx_ctl    | K2   | 6    | 2.5   | LVCMOS25 | input     |
+------------------+------+------+-------+----------+-----------+
| rgmii1_rxd[0]    | J1   | 6    | 2.5   | LVCMOS25 | input     |
+------------------+------+------+-------+----------+-----------+
| rgmii1_rxd[1]    | K3   | 6    | 2.5   | LVCMOS25 | input     |
+------------------+------+------+-------+----------+-----------+
| rgmii1_rxd[2]    | L3   | 6    | 2.5   | LVCMOS25 | input     |
+------------------+------+------+-------+----------+-----------+
| rgmii1_rxd[3]    | L2   | 6    | 2.5   | LVCMOS25 | input     |
+------------------+------+------+-------+----------+-----------+
| rgmii1_txc       | P4   | 6    | 2.5   | LVCMOS25 | output    |
+------------------+------+------+-------+----------+-----------+
| rgmii1_tx_ctl    | P5   | 6    | 2.5   | LVCMOS25 | output    |
+------------------+------+------+-------+----------+-----------+
| rgmii1_txd[0]    | P6   | 6    | 2.5   | LVCMOS25 | output    |
+------------------+------+------+-------+----------+-----------+
| rgmii1_txd[1]    | N4   | 6    | 2.5   | LVCMOS25 | output    |
+------------------+------+------+-------+----------+-----------+
| rgmii1_txd[2]    | R4   | 6    | 2.5   | LVCMOS25 | output    |
+------------------+------+------+-------+----------+-----------+
| rgmii1_txd[3]    | T5   | 6    | 2.5   | LVCMOS25 | output    |
+------------------+------+------+-------+----------+-----------+
| rgmii1_mdc       | R6   | 6    | 2.5   | LVCMOS25 | output    |
+------------------+------+------+-------+----------+-----------+
| rgmii1_mdio      | T4   | 6    | 2.5   | LVCMOS25 | inout     |
+------------------+------+------+-------+----------+-----------+
| rgmii1_phy_rst_n | V4   | 6    | 2.5   | LVCMOS25 | output    |
+------------------+------+------+-------+----------+-----------+
| rgmii1_int_n     | U5   | 6    | 2.5   | LVCMOS25 | input     |
+------------------+------+------+-------+----------+-----------+
| qspi_sclk        | A12  | 0    | 3.3   | LVCMOS33 | input     |
+------------------+------+------+-------+----------+-----------+
| qspi_cs_n        | B11  | 0    | 3.3   | LVCMOS33 | input     |
+------------------+------+------+-------+----------+-----------+
| qspi_io[0]       | C11  | 0    | 3.3   | LVCMOS33 | inout     |
+------------------+------+------+-------+----------+-----------+
| qspi_io[1]       | E11  | 0    | 3.3   | LVCMOS33 | inout     |
+------------------+------+------+-------+----------+-----------+
| qspi_io[2]       | D11  | 0    | 3.3   | LVCMOS33 | inout     |
+------------------+------+------+-------+----------+-----------+
| qspi_io[3]       | A11  | 0    | 3.3   | LVCMOS33 | inout     |
+------------------+------+------+-------+----------+-----------+
| host_irq_n       | A10  | 0    | 3.3   | LVCMOS33 | output    |
+------------------+------+------+-------+----------+-----------+
| dio[0]           | A2   | 0    | 3.3   | LVCMOS33 | inout     |
+------------------+------+------+-------+----------+-----------+
| dio[1]           | A3   | 0    | 3.3   | LVCMOS33 | inout     |
+------------------+------+------+-------+----------+-----------+
| dio[2]           | B4   | 0    | 3.3   | LVCMOS33 | inout     |
+------------------+------+------+-------+----------+-----------+
| dio[3]           | A4   | 0    | 3.3   | LVCMOS33 | inout     |
+------------------+------+------+-------+----------+-----------+
| dio[4]           | D5   | 0    | 3.3   | LVCMOS33 | inout     |
+------------------+------+------+-------+----------+-----------+
| dio[5]           | C5   | 0    | 3.3   | LVCMOS33 | inout     |
+------------------+------+------+-------+----------+-----------+
| dio[6]           | E6   | 0    | 3.3   | LVCMOS33 | inout     |
+------------------+------+------+-------+----------+-----------+
| dio[7]           | D6   | 0    | 3.3   | LVCMOS33 | inout     |
+------------------+------+------+-------+----------+-----------+
| dio[8]           | C6   | 0    | 3.3   | LVCMOS33 | inout     |
+------------------+------+------+-------+----------+-----------+
| dio[9]           | B6   | 0    | 3.3   | LVCMOS33 | inout     |
+------------------+------+------+-------+----------+-----------+
| dio[10]          | A5   | 0    | 3.3   | LVCMOS33 | inout     |
+------------------+------+------+-------+----------+-----------+
| dio[11]          | A6   | 0    | 3.3   | LVCMOS33 | inout     |
+------------------+------+------+-------+----------+-----------+
| dio[12]          | A8   | 0    | 3.3   | LVCMOS33 | inout     |
+------------------+------+------+-------+----------+-----------+
| dio[13]          | A9   | 0    | 3.3   | LVCMOS33 | inout     |
+------------------+------+------+-------+----------+-----------+
| dio[14]          | B8   | 0    | 3.3   | LVCMOS33 | inout     |
+------------------+------+------+-------+----------+-----------+
| dio[15]          | C8   | 0    | 3.3   | LVCMOS33 | inout     |
+------------------+------+------+-------+----------+-----------+
| dio[16]          | E8   | 0    | 3.3   | LVCMOS33 | inout     |
+------------------+------+------+-------+----------+-----------+
| dio[17]          | D8   | 0    | 3.3   | LVCMOS33 | inout     |
+------------------+------+------+-------+----------+-----------+
| dio[18]          | D9   | 0    | 3.3   | LVCMOS33 | inout     |
+------------------+------+------+-------+----------+-----------+
| dio[19]          | C9   | 0    | 3.3   | LVCMOS33 | inout     |
+------------------+------+------+-------+----------+-----------+
| dio[20]          | E10  | 0    | 3.3   | LVCMOS33 | inout     |
+------------------+------+------+-------+----------+-----------+
| dio[21]          | D10  | 0    | 3.3   | LVCMOS33 | inout     |
+------------------+------+------+-------+----------+-----------+
| dio[22]          | C10  | 0    | 3.3   | LVCMOS33 | inout     |
+------------------+------+------+-------+----------+-----------+
| dio[23]          | B10  | 0    | 3.3   | LVCMOS33 | inout     |
+------------------+------+------+-------+----------+-----------+
| dio[24]          | E13  | 1    | 3.3   | LVCMOS33 | inout     |
+------------------+------+------+-------+----------+-----------+
| dio[25]          | E14  | 1    | 3.3   | LVCMOS33 | inout     |
+------------------+------+------+-------+----------+-----------+
| dio[26]          | D13  | 1    | 3.3   | LVCMOS33 | inout     |
+------------------+------+------+-------+----------+-----------+
| dio[27]          | D14  | 1    | 3.3   | LVCMOS33 | inout     |
+------------------+------+------+-------+----------+-----------+
| dio[28]          | C13  | 1    | 3.3   | LVCMOS33 | inout     |
+------------------+------+------+-------+----------+-----------+
| dio[29]          | C14  | 1    | 3.3   | LVCMOS33 | inout     |
+------------------+------+------+-------+----------+-----------+
| dio[30]          | B13  | 1    | 3.3   | LVCMOS33 | inout     |
+------------------+------+------+-------+----------+-----------+
| dio[31]          | B14  | 1    | 3.3   | LVCMOS33 | inout     |
+------------------+------+------+-------+----------+-----------+
| dio[32]          | A14  | 1    | 3.3   | LVCMOS33 | inout     |
+------------------+------+------+-------+----------+-----------+
| dio[33]          | A15  | 1    | 3.3   | LVCMOS33 | inout     |
+------------------+------+------+-------+----------+-----------+
| dio[34]          | D16  | 1    | 3.3   | LVCMOS33 | inout     |
+------------------+------+------+-------+----------+-----------+
| dio[35]          | E16  | 1    | 3.3   | LVCMOS33 | inout     |
+------------------+------+------+-------+----------+-----------+
| dio[36]          | B16  | 1    | 3.3   | LVCMOS33 | inout     |
+------------------+------+------+-------+----------+-----------+
| dio[37]          | C16  | 1    | 3.3   | LVCMOS33 | inout     |
+------------------+------+------+-------+----------+-----------+
| dio[38]          | A16  | 1    | 3.3   | LVCMOS33 | inout     |
+------------------+------+------+-------+----------+-----------+
| dio[39]          | A17  | 1    | 3.3   | LVCMOS33 | inout     |
+------------------+------+------+-------+----------+-----------+
| dio[40]          | B17  | 1    | 3.3   | LVCMOS33 | inout     |
+------------------+------+------+-------+----------+-----------+
| dio[41]          | C17  | 1    | 3.3   | LVCMOS33 | inout     |
+------------------+------+------+-------+----------+-----------+
| dio[42]          | D17  | 1    | 3.3   | LVCMOS33 | inout     |
+------------------+------+------+-------+----------+-----------+
| dio[43]          | E17  | 1    | 3.3   | LVCMOS33 | inout     |
+------------------+------+------+-------+----------+-----------+
| dio[44]          | C18  | 1    | 3.3   | LVCMOS33 | inout     |
+------------------+------+------+-------+----------+-----------+
| dio[45]          | D18  | 1    | 3.3   | LVCMOS33 | inout     |
+------------------+------+------+-------+----------+-----------+
| dio[46]          | E19  | 1    | 3.3   | LVCMOS33 | inout     |
+------------------+------+------+-------+----------+-----------+
| dio[47]          | D19  | 1    | 3.3   | LVCMOS33 | inout     |
+------------------+------+------+-------+----------+-----------+
| dio[48]          | C19  | 1    | 3.3   | LVCMOS33 | inout     |
+------------------+------+------+-------+----------+-----------+
| dio[49]          | B19  | 1    | 3.3   | LVCMOS33 | inout     |
+------------------+------+------+-------+----------+-----------+
| dio[50]          | A18  | 1    | 3.3   | LVCMOS33 | inout     |
+------------------+------+------+-------+----------+-----------+
| dio[51]          | A19  | 1    | 3.3   | LVCMOS33 | inout     |
+------------------+------+------+-------+----------+-----------+
| dio[52]          | A21  | 1    | 3.3   | LVCMOS33 | inout     |
+------------------+------+------+-------+----------+-----------+
| dio[53]          | A22  | 1    | 3.3   | LVCMOS33 | inout     |
+------------------+------+------+-------+----------+-----------+
| dio[54]          | B21  | 1    | 3.3   | LVCMOS33 | inout     |
+------------------+------+------+-------+----------+-----------+
| dio[55]          | C21  | 1    | 3.3   | LVCMOS33 | inout     |
+------------------+------+------+-------+----------+-----------+
| dio[56]          | D21  | 1    | 3.3   | LVCMOS33 | inout     |
+------------------+------+------+-------+----------+-----------+
| dio[57]          | E21  | 1    | 3.3   | LVCMOS33 | inout     |
+------------------+------+------+-------+----------+-----------+
| dio[58]          | C22  | 1    | 3.3   | LVCMOS33 | inout     |
+------------------+------+------+-------+----------+-----------+
| dio[59]          | D22  | 1    | 3.3   | LVCMOS33 | inout     |
+------------------+------+------+-------+----------+-----------+
| dio[60]          | A23  | 1    | 3.3   | LVCMOS33 | inout     |
+------------------+------+------+-------+----------+-----------+
| dio[61]          | B23  | 1    | 3.3   | LVCMOS33 | inout     |
+------------------+------+------+-------+----------+-----------+
| dio[62]          | A24  | 1    | 3.3   | LVCMOS33 | inout     |
+------------------+------+------+-------+----------+-----------+
| dio[63]          | A25  | 1    | 3.3   | LVCMOS33 | inout     |
+------------------+------+------+-------+----------+-----------+

Outputs to the SDRAM and RGMII transmit pins use 8 mA drive and fast slew, and
the SDRAM clock 12 mA. MDC, MDIO, the PHY resets, the host interrupt and the
DIO lines use slow slew. Open-drain style inputs (reset, QSPI chip select, PHY
interrupts and MDIO) have the internal pull-up enabled.

Clocks
~~~~~~

Two PLLs derive every internal clock from the reference. PLL A takes the
reference from its dedicated input and runs its VCO at 600 MHz. PLL B is placed
by the tools and takes the reference over the global network, with its VCO at
500 MHz, so that the 90 degree transmit clock is exactly one VCO period behind
``clk_tx``. Both PLLs feed back from CLKOP. The phase settings count VCO periods
(CPHASE) and eighths of a VCO period (FPHASE), referred to the CLKOP value of 2,
as ``ecppll`` writes them.

+---------------+-------------------------+-----+-------------------+--------------------------------------------------------+
| Clock         | Source                  | MHz | Constraint        | Settings                                               |
+===============+=========================+=====+===================+========================================================+
| clk_ref       | pin W25 (LRC_GPLL0T_IN) | 25  | PORT clk_ref      | oscillator, 3.3 V                                      |
+---------------+-------------------------+-----+-------------------+--------------------------------------------------------+
| qspi_sclk     | pin A12 (PCLKT0_0)      | 25  | PORT qspi_sclk    | host, at most 25 MHz                                   |
+---------------+-------------------------+-----+-------------------+--------------------------------------------------------+
| rgmii0_rxc    | pin N6 (PCLKT7_0)       | 125 | PORT rgmii0_rxc   | PHY 0                                                  |
+---------------+-------------------------+-----+-------------------+--------------------------------------------------------+
| rgmii1_rxc    | pin H2 (PCLKT6_0)       | 125 | PORT rgmii1_rxc   | PHY 1                                                  |
+---------------+-------------------------+-----+-------------------+--------------------------------------------------------+
| clk_sdram     | PLL A CLKOP             | 100 | NET clk_sdram     | CLKI_DIV=1 CLKFB_DIV=4 DIV=6 CPHASE=2 FPHASE=0 PHASE=0 |
+---------------+-------------------------+-----+-------------------+--------------------------------------------------------+
| clk_sdram_out | PLL A CLKOS             | 100 | NET clk_sdram_out | DIV=6 CPHASE=6 FPHASE=1 PHASE=247.5                    |
+---------------+-------------------------+-----+-------------------+--------------------------------------------------------+
| clk_bank      | PLL A CLKOS2            | 75  | NET clk_bank      | DIV=8 CPHASE=2 FPHASE=0 PHASE=0                        |
+---------------+-------------------------+-----+-------------------+--------------------------------------------------------+
| clk_core      | PLL A CLKOS3            | 50  | NET clk_core      | DIV=12 CPHASE=2 FPHASE=0 PHASE=0                       |
+---------------+-------------------------+-----+-------------------+--------------------------------------------------------+
| clk_tx        | PLL B CLKOP             | 125 | NET clk_tx        | CLKI_DIV=1 CLKFB_DIV=5 DIV=4 CPHASE=2 FPHASE=0 PHASE=0 |
+---------------+-------------------------+-----+-------------------+--------------------------------------------------------+
| clk_tx90      | PLL B CLKOS             | 125 | NET clk_tx90      | DIV=4 CPHASE=3 FPHASE=0 PHASE=90                       |
+---------------+-------------------------+-----+-------------------+--------------------------------------------------------+

For PLL A the VCO runs at 25 MHz × CLKFB_DIV × CLKOP_DIV / CLKI_DIV =
25 × 4 × 6 = 600 MHz and the phase detector at 25 MHz. For PLL B it runs at
25 × 5 × 4 = 500 MHz. Both lie within the 400 to 800 MHz VCO range and the
3.125 to 400 MHz detector range of the device. Every output frequency is the VCO
frequency divided by its DIV, and its phase is ((CPHASE − 2) × 8 + FPHASE) ×
45 / DIV degrees. ``ecppll`` gives the same dividers for PLL A. For PLL B it
prefers a VCO of 625 MHz (DIV=5), which is also legal, but 500 MHz is kept
because the 90 degree shift then needs no fine phase step. ``make check-lpf``
recomputes this arithmetic from the table, compares it with the PLL parameters
in ``clock_reset.sv`` and with ``ecppll`` for PLL A, and requires a FREQUENCY
constraint equal to the MHz column for every clock.

SDRAM interface timing
~~~~~~~~~~~~~~~~~~~~~~

Every SDRAM output, including DQ and DQM, leaves from a PIO output register on
``clk_sdram``. The SDRAM clock pin is driven by an ODDRX1F on ``clk_sdram_out``
with D0 high and D1 low, so the pin follows ``clk_sdram_out`` through the same
kind of output cell. Read data is taken by a PIO input register on
``clk_sdram``. The phase of ``clk_sdram_out`` is the one free parameter. It
must place the SDRAM clock edge late enough after the outputs for the SDRAM
setup time, and early enough for read data, which returns one full round trip
after that edge, to be captured two ``clk_sdram`` cycles later with setup and
hold met.

The figures below are assumed until they are replaced by the data sheets of the
chosen SDRAM and of the FPGA grade. They are kept in ``flow/io_budget.py``,
which computes the margins for every phase step of 7.5 degrees.

+---------------------------------------------+-------------+----------+
| Figure                                      | Value       | Source   |
+=============================================+=============+==========+
| SDRAM access time from clock, CL 3          | 5.4 ns      | assumed  |
+---------------------------------------------+-------------+----------+
| SDRAM output hold                           | 2.5 ns      | assumed  |
+---------------------------------------------+-------------+----------+
| SDRAM input setup, hold                     | 1.5, 0.8 ns | assumed  |
+---------------------------------------------+-------------+----------+
| FPGA output register to pad, min to max     | 2.0–5.2 ns  | assumed  |
+---------------------------------------------+-------------+----------+
| FPGA skew between output pins of one bank   | 0.6 ns      | assumed  |
+---------------------------------------------+-------------+----------+
| FPGA input register setup, hold at the pad  | 0.5, 1.5 ns | assumed  |
+---------------------------------------------+-------------+----------+
| Board trace, each way                       | 0.3–0.8 ns  | assumed  |
+---------------------------------------------+-------------+----------+

Margins are positive from 232.5 to 262.5 degrees. The middle of that window,
247.5 degrees (CPHASE=6, FPHASE=1), is used.

+------------+-------------+------------+------------+-----------+
| Phase      | Write setup | Write hold | Read setup | Read hold |
+============+=============+============+============+===========+
| 232.5      | 4.36 ns     | 2.14 ns    | 0.84 ns    | 0.06 ns   |
+------------+-------------+------------+------------+-----------+
| 247.5      | 4.78 ns     | 1.72 ns    | 0.43 ns    | 0.48 ns   |
+------------+-------------+------------+------------+-----------+
| 262.5      | 5.19 ns     | 1.31 ns    | 0.01 ns    | 0.89 ns   |
+------------+-------------+------------+------------+-----------+

The read window is narrow, because the whole spread of the FPGA output delay
enters the round trip once. The SDRAM controller must capture the data of a READ
launched at ``clk_sdram`` edge 0 at edge CL + 2 = 5. If the data sheets give a
wider spread than assumed here, the capture moves to an input register with
its input delay set, and this budget is recomputed.

RGMII interface timing
~~~~~~~~~~~~~~~~~~~~~~

Both directions carry data on both edges of a 125 MHz clock, so each nibble
has half a period (4 ns) on the wires. The PHY must be set with its receive
clock delay on and its transmit clock delay off, by strapping or over MDIO
after its reset.

On receive the PHY delays RXC by about a quarter period, so RXC is centred in
each nibble at its pins. RXC enters on the PCLK pin of its bank and reaches
the IDDRX1F cells over the global network. RX_CTL and RXD pass through a
DELAYG in SCLK_CENTERED mode, whose preset delay matches the clock network,
and the FPGA figures below are those of inputs with data and clock centred at
the pins. On transmit the data leaves ODDRX1F cells on ``clk_tx``, and TXC
leaves an ODDRX1F on ``clk_tx90``, a quarter period (2 ns) later, so each TXC
edge sits in the middle of a nibble at the FPGA pins.

The figures are assumed until they are replaced by the data sheets of the
chosen PHY and of the FPGA grade. They are kept in ``flow/io_budget.py``,
which ``make check-io-budget`` runs with the ``clk_tx90`` phase of the clock
table and the DELAYG mode read from the receive RTL. It fails on a negative
margin and on any other DELAYG mode, and ``make lint-eth-budget`` shows both
refusals.

+---------------------------------------------------+----------+----------+
| Figure                                            | Value    | Source   |
+===================================================+==========+==========+
| PHY data valid before and after RXC, delay on     | 1.2 ns   | assumed  |
+---------------------------------------------------+----------+----------+
| PHY input setup and hold to TXC, delay off        | 1.0 ns   | assumed  |
+---------------------------------------------------+----------+----------+
| FPGA DDR input setup and hold, centred at the pin | 0.52 ns  | assumed  |
+---------------------------------------------------+----------+----------+
| FPGA skew between DDR output pins of one bank     | 0.3 ns   | assumed  |
+---------------------------------------------------+----------+----------+
| Skew between the clk_tx and clk_tx90 networks     | 0.2 ns   | assumed  |
+---------------------------------------------------+----------+----------+
| PLL B output phase error                          | 0.1 ns   | assumed  |
+---------------------------------------------------+----------+----------+
| Duty cycle error of clk_tx and clk_tx90           | 0.1 ns   | assumed  |
+---------------------------------------------------+----------+----------+
| Board skew between RGMII traces of one direction  | 0.1 ns   | assumed  |
+---------------------------------------------------+----------+----------+

The receive margins are the PHY window less the board skew and the FPGA
requirement, 1.2 − 0.1 − 0.52 = 0.58 ns on each side. The transmit margins
are the 2 ns between a data edge and the next TXC edge less the output, clock
network, phase, duty cycle and board skews (0.8 ns in all) and the PHY
requirement, 2.0 − 0.8 − 1.0 = 0.2 ns on each side.

+-----------+---------------+----------+----------+
| Direction | Place         | Setup    | Hold     |
+===========+===============+==========+==========+
| Receive   | IDDRX1F       | 0.58 ns  | 0.58 ns  |
+-----------+---------------+----------+----------+
| Transmit  | PHY pins      | 0.20 ns  | 0.20 ns  |
+-----------+---------------+----------+----------+

The transmit margin is small. If the data sheets give more skew, the
``clk_tx90`` phase is moved by this budget in fine phase steps of a quarter
nanosecond (an eighth of the 2 ns VCO period), as the SDRAM clock phase is. A
TXC in phase with the data would leave a setup margin of −1.8 ns.

QSPI interface timing
~~~~~~~~~~~~~~~~~~~~~

The QSPI target works in SPI mode 0. ``qspi_sclk`` enters on PCLKT0_0 and
reaches the target over the primary clock network. No QSPI pin uses an I/O
register. The host's bits are sampled by fabric flip-flops on the rising edge,
and the read data and its drive enable leave fabric flip-flops on the falling
edge. While ``qspi_cs_n`` is high it holds the transaction state of the target
in an asynchronous clear: phase, bit counter, shifter, command type, reply
with its copy of status bit 0, output data and drive enable, 83 bits in the RTL. The clear is released when
``qspi_cs_n`` falls, and the release must reach every one of these flip-flops,
with recovery time, before the first rising edge reaches it. A flip-flop that
left the clear an edge late would put the bit counter and the shifter out of
step, and the command byte would be taken misaligned and the transaction
ignored.

The host's three minima are those of the host timing table in "Controller
image interface". The LVCMOS33 pad delays are those of the Project Trellis
timing database for grades 8 and 7. The two routing figures are bounds that
the release checks on every routed design. The other figures are assumed until
they are replaced by the data sheets of the host and of the FPGA grade. They
are kept in ``flow/io_budget.py``, which ``make
check-io-budget`` runs for both grades. It reads the host minima from the
interface and the routed pin bound from the crossing table, and fails on a
negative margin. ``make check-io-budget-negative`` shows that it refuses a
``qspi_cs_n`` lead of 0 ns, a pin bound of 7 ns and a routed report in which
``qspi_cs_n`` takes 6.8 ns to a clear input.

+--------------------------------------------------------+--------------------+------------------+
| Figure                                                 | Value              | Source           |
+========================================================+====================+==================+
| qspi_cs_n low to the first rising edge, min            | 10 ns              | interface        |
+--------------------------------------------------------+--------------------+------------------+
| qspi_sclk high or low time, min                        | 18 ns              | interface        |
+--------------------------------------------------------+--------------------+------------------+
| Last rising edge to qspi_cs_n high, min                | 10 ns              | interface        |
+--------------------------------------------------------+--------------------+------------------+
| Host data valid after its falling edge, and after      | 0–5.0 ns           | assumed          |
| qspi_cs_n falls for command bit 7                      |                    |                  |
+--------------------------------------------------------+--------------------+------------------+
| Host input setup, hold                                 | 3.0, 1.0 ns        | assumed          |
+--------------------------------------------------------+--------------------+------------------+
| Board trace, each way                                  | 0.2–1.0 ns         | assumed          |
+--------------------------------------------------------+--------------------+------------------+
| Board skew between qspi_sclk and any other QSPI trace  | 0.5 ns             | assumed          |
+--------------------------------------------------------+--------------------+------------------+
| Pad to fabric, grade 8 (grade 7)                       | 0.92–0.97 ns       | Trellis database |
|                                                        | (0.96–1.06 ns)     |                  |
+--------------------------------------------------------+--------------------+------------------+
| Fabric to pad, data and drive enable, max,             | 2.19, 2.54 ns      | Trellis database |
| grade 8 (grade 7)                                      | (2.43, 2.78 ns)    |                  |
+--------------------------------------------------------+--------------------+------------------+
| Fabric to pad, data, min, grade 8 (grade 7)            | 1.82 ns (1.90 ns)  | Trellis database |
+--------------------------------------------------------+--------------------+------------------+
| qspi_sclk primary network after its pad buffer         | 1.0–3.5 ns         | assumed          |
+--------------------------------------------------------+--------------------+------------------+
| Flip-flop setup, hold (hold also as removal)           | 0.3 ns             | assumed          |
+--------------------------------------------------------+--------------------+------------------+
| Recovery of the asynchronous clear                     | 0.5 ns             | assumed          |
+--------------------------------------------------------+--------------------+------------------+
| qspi_cs_n pad buffer to the farthest cleared           | 5.0 ns             | routed bound     |
| flip-flop                                              |                    |                  |
+--------------------------------------------------------+--------------------+------------------+
| Data pin to a target flip-flop, falling-edge           | 5.0 ns             | routed bound     |
| flip-flop to its pad, arrival                          |                    |                  |
+--------------------------------------------------------+--------------------+------------------+

The SCLK period at 25 MHz is 40 ns, and the 18 ns high or low time allows a
duty cycle of 45 to 55 %. The release of the clear has the ``qspi_cs_n`` lead
less the board skew, plus the earliest clock arrival at the flip-flops, less
the latest release and the recovery time. On grade 8 this is
10 − 0.5 + (0.92 + 1.0) − (0.97 + 5.0 + 0.5) = 4.95 ns. The clock insertion
delay works for the clear here, so its minimum is taken. Command bit 7 is
driven when ``qspi_cs_n`` falls, because no falling edge precedes it, and has
the same 10 ns window instead of the 18 ns low time:
10 + 0.92 + 1.0 − (5.0 + 0.5 + 0.97 + 5.0 + 0.3) = 0.15 ns. Read data must
cross the board twice within the low time, after the latest clock arrival:
18 − (1.0 + 0.97 + 3.5 + 5.0 + 2.54 + 1.0 + 3.0) = 0.99 ns. The first nibble
of the status byte leaves with its drive enable, so the slower enable path is
taken for every nibble.

+------------------------------------------------+----------+----------+
| Margin                                         | Grade 8  | Grade 7  |
+================================================+==========+==========+
| qspi_cs_n release before the first rising edge | 4.95 ns  | 4.90 ns  |
+------------------------------------------------+----------+----------+
| qspi_cs_n rise after the last rising edge      | 5.65 ns  | 5.60 ns  |
+------------------------------------------------+----------+----------+
| Command bit 7 setup                            | 0.15 ns  | 0.10 ns  |
+------------------------------------------------+----------+----------+
| Later bits, setup                              | 8.15 ns  | 8.10 ns  |
+------------------------------------------------+----------+----------+
| Input hold                                     | 13.65 ns | 13.60 ns |
+------------------------------------------------+----------+----------+
| Read data valid at the host                    | 0.99 ns  | 0.66 ns  |
+------------------------------------------------+----------+----------+
| Read data hold at the host                     | 21.14 ns | 21.26 ns |
+------------------------------------------------+----------+----------+

The routed bound of the data pins is the row "QSPI data pins" of the crossing
table, so ``make release-crossings`` fails a routed design whose data pin or
output arrival exceeds 5 ns. The crossing check cannot tell the clear of
``qspi_cs_n`` from that of the reset pin, because it sees only the clock and
the clear input of each flip-flop. ``make release-io-budget`` therefore finds
the ``qspi_cs_n`` net by name in every routed report of the grade, and fails
when it reaches a clear input later than 5 ns or when ``qspi_sclk`` is not on
the primary clock network.

Command bit 7 and the read data have little margin. If the data sheets or a
routed design give less, the host must drive command bit 7 before
``qspi_cs_n`` falls or lengthen its ``qspi_cs_n`` lead, and run SCLK below
25 MHz for reads.
