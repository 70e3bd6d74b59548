c2-cts-balanced
===============

In c1-cts-stock the eight gated subtrees hung at different depths of the
core_clk tree, and the write clock pins arrived up to 60 ps after the registers
of their own trees. This run adds a balancing step to the clock tree hook,
between reading the constraints and timing repair. Each pass times the
register clock pins at SS and compares the centre of every gated subtree with
the centre of the ungated registers. A subtree more than 13 ps late has its
gate moved up one level of the core_clk tree, and one more than 13 ps early
gets a BUFx2 ahead of its gate. A write clock inverter that arrives more than
10 ps after the latest register of its tree moves up one level of that tree.
Four passes settled it. Tree buffers left without loads are removed
afterwards. Everything else is as in c1, from the same placed database.

::

    Clock balance pass 1: ungated registers 272.6 to 328.7 ps
      u_write_gate_0.u_icg: 313.0 to 345.1 ps
      u_write_gate_1.u_icg: 259.6 to 291.2 ps
    Clock balance pass 4: ungated registers 272.6 to 328.7 ps
      u_write_gate_0.u_icg: 282.0 to 310.6 ps
      u_write_gate_1.u_icg: 284.6 to 317.4 ps

The figures below are with the M5 clock wire model that the tree was built
with. The project's clock tree report uses the platform's model, which puts
51 ohm/um on every clock wire, and there the long ungated branch to the DAC
port registers arrives late (SS insertion 381.1 ps, skew 112.1 ps). The routed
database settles which model holds (run r1-route).

.. list-table::
   :header-rows: 1

   * - Figure
     - c1-cts-stock
     - c2-cts-balanced
   * - core_clk arrival at SS, all 6,875 sinks
     - 259.6 to 405.2 ps
     - 253.6 to 328.7 ps
   * - core_clk skew at SS
     - 145.6 ps
     - 75.1 ps
   * - core_clk arrival at FF
     - not measured
     - 152.2 to 217.1 ps
   * - Write clock pins at SS
     - 322.8 to 405.2 ps
     - 253.6 to 317.8 ps
   * - Setup WNS, TNS at SS
     - +25.1 ps, 0
     - +31.1 ps, 0
   * - Hold WNS at FF
     - +12.4 ps
     - +13.5 ps
   * - Hold buffers
     - 8,319
     - 8,344
   * - Stage wall time
     - 12:44
     - 13:01

The gates did not stay where the hook put them. The tree builder moved each
gate towards the registers it drives, so the channel gates stand in or beside
their channels rather than together at the first branch. Each gated subtree
still starts at its gate, so a closed gate stops its whole subtree, but the
placement differs from the planned clock structure. Fixing the gates in place
before the tree is built was not tried.

The write clock arrivals that the step reads in the flow's session, with both
corners loaded, do not agree with timing at one corner: 186 to 356 ps in
pass 1, against 322.8 to 405.2 ps from a session with SS alone. The register
arrivals agree to 0.1 ps. The inverter moves therefore rest on figures that
are wrong for most write clock pins, and after routing some of those pins
arrive first (run r1-route). A balancing step should time the write clock
pins at one corner, or by the falling edge at the inverter input.

Left unchecked here: the tree with routed parasitics.
