--- a/doc/interface.rst
+++ b/doc/interface.rst
@@ -1,7 +1,7 @@
 Almere-PUM interface
 ====================
 
-Almere-PUM takes one eta ring of 32 towers in each ``clk`` cycle on a valid-only stream and returns the ring's towers, with the pileup subtracted, 14 cycles later. Its area table, ring count, counters and phi-column mask are reached through a 32-bit APB3 port on ``pclk``. This document gives what is seen at the ports and registers. The arithmetic and the framing rules are given in the Almere-PUM specification, sections Number formats and Framing, and the Python reference model implements both.
+Almere-PUM takes one eta ring of 32 towers in each ``clk`` cycle on a valid-only stream and returns the ring's towers, with the pileup subtracted, 14 cycles later. Its area table, ring count, counters and phi-column mask are reached through a 32-bit APB3 port on ``pclk``. This document gives what is seen at the ports and registers of revision B, the metal revision 1 of builds 1 to 3. The arithmetic and the framing rules are given in the Almere-PUM specification, sections Number formats and Framing, and the Python reference model implements both.
 
 Ports
 -----
@@ -161,7 +161,7 @@
      - ``EVENT_COUNT``
      - RO
      - 0
-     - accepted first-ring beats, wraps at 2^32
+     - complete events, wraps at 2^32, as given in the section Event count in revision B
    * - 0x008
      - ``SATURATION_COUNT``
      - RO
@@ -181,7 +181,7 @@
      - ``REVISION``
      - RO
      - constant
-     - bits 7:0 metal revision, 15:8 minor and 23:16 major release of the RTL that the layout holds (1.4), 31:24 build, the layout product (1 ASAP7 at 1.0 GHz, 2 the ASAP7 1.1 GHz grade, 3 IHP SG13G2, 4 the compact ASAP7 1.0 GHz derivative)
+     - bits 7:0 metal revision (1), 15:8 minor and 23:16 major release of the RTL that the layout holds (1.4), 31:24 build, the layout product (1 ASAP7 at 1.0 GHz, 2 the ASAP7 1.1 GHz grade, 3 IHP SG13G2)
    * - 0x100 + 4i, i = 0 to 39
      - ``AREA_WEIGHT[i]``
      - RW
@@ -217,11 +217,8 @@
    * - IHP SG13G2
      - 0x03010400
      - 0x03010401
-   * - compact ASAP7 1.0 GHz derivative
-     - 0x04010400
-     - none
 
-Bits 23:8 give the release of the RTL that a layout holds, not the release in which the layout was made. The compact derivative is laid out in release 1.5 from the RTL of release 1.4, so it reads 0x0104 there. Bits 31:24 tell the layout products apart. Each bit of ``REVISION`` is taken from one of a pair of tie cells, so a later metal revision changes bits 7:0 without new base layers. Revision B is the metal-only change of release 1.4 on builds 1 to 3, given in the section Event count in revision B. Build 4 has no revision B.
+Bits 23:8 give the release of the RTL that a layout holds, not the release in which the layout was made. Bits 31:24 tell the layout products apart. Each bit of ``REVISION`` is taken from one of a pair of tie cells, so a later metal revision changes bits 7:0 without new base layers. Revision B is the metal-only change of release 1.4 on builds 1 to 3, given in the section Event count in revision B.
 
 Event count in revision B
 ~~~~~~~~~~~~~~~~~~~~~~~~~
