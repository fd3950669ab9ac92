Masirah-ERE integration notes
=============================

Masirah-ERE is a hard block of 602.208 x 140.400 um that sits between the ingress cell writer to its north
and the egress port logic to its south. Its ports are described in the interface specification. These notes
cover what the chip around it must provide.

Placement and pins
------------------

* The stripe write pins are on the north edge. Cell k's 256 ``wr_data`` pins spread over the width of data
  bank k, and ``wr_row``, ``wr_valid`` and ``wr_ready`` lie over the centre.
* Port 0's request and egress pins are on the south edge west of the centre, port 1's east of it, with
  ``clk`` and ``rst_n`` between them.
* AXI4-Lite, ``axi_clk``, ``axi_rst_n``, BIST and scan pins are on the west edge.
* The pin order is written by ``flow/make_pin_order.py`` into ``flow/masirah_ere.pins``.
* Signal pins and routing use M1 to M7. M8 and M9 are left to the chip grid, and the block's supply pins
  (VDD, VSS) are on M9.

Clocks and resets
-----------------

* ``clk`` runs at 1.2 GHz. ``axi_clk`` is ``clk`` divided by two outside the block, with its rising edges
  on every other rising edge of ``clk``. The two clocks are timed together, and the block has no
  synchronizer between them, so the divider must keep that phase.
* ``rst_n`` and ``axi_rst_n`` may be asserted at any time and are released through a synchronizer in the
  block. Hold ``rst_n`` low for at least 4 ``clk`` cycles and ``axi_rst_n`` for at least 4 ``axi_clk``
  cycles.
* ``bist_mode`` is static. Change it only while ``rst_n`` is low.

Port budgets
------------

Port delays count from the mean clock arrival at the block's port registers.

.. list-table::
   :header-rows: 1

   * - ports
     - clock
     - budget outside the block
   * - ``wr_*``
     - ``clk``
     - 330 ps in and out
   * - ``rd0_*``, ``rd1_*``
     - ``clk``
     - 375 ps in and out
   * - ``eg0_*``, ``eg1_*``
     - ``clk``
     - 330 ps out
   * - ``axi_*``
     - ``axi_clk``
     - 900 ps in and out
   * - ``bist_*``, ``scan_*``
     - ``clk``
     - half the period, and 30% of 10 ns in scan shift

Inputs are characterized with a ``BUFx4_ASAP7_75t_R`` driver and outputs with 5 fF of load.

Test
----

* Scan: 24 chains from ``scan_in[i]`` to ``scan_out[i]`` with ``scan_en`` high, shifted at up to 100 MHz on
  both clocks. Each chain passes one lockup latch where it goes from the ``axi_clk`` domain into the ``clk``
  domain.
* Memory BIST: raise ``bist_mode`` during reset, release reset, then pulse ``bist_start`` or write
  ``BIST_CTRL.START``. ``bist_done`` and ``bist_fail`` and the BIST registers give the result.

Power
-----

The block draws its supply from the chip's M8 and M9 grid through its M9 pins. The IR-drop budget of 3% per
rail was taken for this block alone with feed points at bump sites on M9 and 3 mW per macro. The chip's own
drop adds to it.
