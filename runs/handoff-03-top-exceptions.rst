The top's Liberty view and the top's exceptions
===============================================

``write_timing_model`` warns at each corner that the top's view leaves out the
path exceptions given with ``-to`` or ``-through``. The top's constraints hold 44
exceptions, 26 in the functional mode and 18 in the shift mode. This record lists
which touch a path from or to one of the top's ports, says for each whether the
view needs it, and gives the correction that followed.

How it was found
----------------

Each exception's objects were read in the constraints. For the 30 that start at
registers (``-from [get_cells ...]``), OpenSTA listed every path, constrained or
not, from those registers to any output port, and from any input port to them,
in both modes, on the release 1.0 build (``top-12`` hand-off netlist and SPEF, slow
corner). For the reset ports, the view's arcs were read in the slow, typical and
fast views and set against the top's own timing of the same ports.

.. list-table::
   :header-rows: 1

   * - Exceptions
     - Mode, count
     - Port
     - Does the view need it?
   * - ``set_case_analysis 0`` on ``scan_en`` and ``test_mode``
     - func, 2
     - the ports themselves
     - Yes. The view is written in the functional mode with both held at 0, so it
       has no arc from either port and its arcs are the functional mode's. The
       chip must hold both at 0 wherever it times the block by the view.
   * - ``set_max_delay`` (one period of the port's clock)
       ``-ignore_clock_latency -from`` ``rst_core_n``, ``rst_lite_n``, ``rst_time_n``
     - func, 3
     - the reset ports
     - Yes. The model cannot hold a bound that ignores clock latency: it gave each
       port a setup arc against its clock that counts the capture registers' clock
       arrival, and so asked that much less of the port than the bound does.
       Corrected below.
   * - ``set_false_path -hold -from`` the same three ports
     - func, 3
     - the reset ports
     - Yes, and the view holds it: none of the three has a hold arc.
   * - ``set_max_delay`` and ``set_false_path -hold`` from the crossing registers
       (``u_time_to_core``, ``u_lite_to_time``, ``u_time_reset.sync_n``,
       ``u_lite_reset.sync_n``) ``-to`` a clock
     - func, 18
     - none
     - No. These are the exceptions that the warning names. No path from their
       registers reaches an output that the exception's clock times: the only
       path to a port is ``u_lite_to_time.held[50]`` to ``scan_out[38]``, the lite
       chain's output, timed on ``clk_lite``, while its exception is ``-to
       clk_time``. They start at registers, so they cover no path from an input.
       Left out, they make the model tighter only inside the block.
   * - ``set_case_analysis 1`` on ``scan_en`` and ``test_mode``; the reset ports'
       ``-to`` bounds (``rst_time_n`` to ``clk_core`` and ``clk_lite``,
       ``rst_lite_n`` to ``clk_time``), each with its hold false path
     - shift, 6
     - the ports themselves
     - No view of the shift mode is delivered. The chip times the block's shift
       mode with the netlist, the SPEF and ``pcf_top.shift.sdc``.
   * - the crossing registers' bounds of the shift mode
     - shift, 12
     - none
     - No, as in the functional mode.

Reset ports: the correction
---------------------------

The top's own timing bounds a reset release from the port with no input delay:
data and recovery within one period, the clock's latency ignored. Timed by the
view, the same release is checked against the view's setup arc, which is the data
and recovery less the capture register's clock arrival. The view therefore asked
less of each reset port than the top does, by that arrival: it was looser.

``flow/views.tcl`` now finds each port that the functional constraints bound with
``set_max_delay ... -ignore_clock_latency -from [get_ports ...]``, takes the
latest early clock arrival at the registers whose asynchronous pins the port
reaches, and adds it to every value of the port's setup arc in the view of that
corner. The session writes the view without driving cells, as before, and the
arrival is taken in it. On the top built at commit 7b3ec54:

.. list-table::
   :header-rows: 1

   * - Port
     - Raised at slow (ps)
     - Raised at typical (ps)
     - Raised at fast (ps)
   * - ``rst_core_n``
     - 353.56
     - 269.87
     - 222.51
   * - ``rst_lite_n``
     - 407.55
     - 302.96
     - 242.38
   * - ``rst_time_n``
     - 165.64
     - 125.86
     - 103.27

At the slow corner the corrected arc of ``rst_core_n`` reads 171.77 ps at its
first table point (no input or clock transition), where it read -181.79 ps. The
top's own timing of the same port, from the same constraints without driving
cells, gives a slack of 939.26 ps on its bound of 1,111 ps, that is 171.74 ps of
data and recovery: the corrected arc asks what the bound asks, within 0.03 ps.

Where the chip drives a reset port from a register on the same clock, the view
is now tighter than flat timing would be, by the same clock arrival, since flat
timing credits the capture register's later clock. The integration notes give
the figures.

Not checked: the corrected arcs of ``rst_lite_n`` and ``rst_time_n`` were not
set against the top's own timing one by one; the same code raised them.
