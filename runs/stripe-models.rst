Stripe models against the stripe's own timing
=============================================

The top's sign-off times the eight stripes through the stripe's Liberty models, which the
views rules write from the routed stripe, one session a corner, with the func constraints
less the driving cells. We compared the slow and fast models with the stripe's own timing of
its routed layout at the ports and the clock pin, in func, shift and capture at SS and FF.
The layouts are those of release 1.0.1 (the clean-checkout build of ``485dcc9``, whose
hand-off constraints and models were written in that run). The sessions ran at commit
``ab0901f`` with ``make handoff-stripe-models``, once in the router's timer (the default,
25 s for the 18 sessions and the table) and once in OpenROAD, the sign-off's timer
(``MODELS_TOOL=openroad``, 8 min 3 s). Results are in ``build/handoff-stripe-models/`` and
``build/handoff-stripe-models-openroad/``.

Method
------

- Stripe: the routed netlist with the hand-off SPEF, read alone.
- Model: ``nae_stripe_slow.lib`` at SS and ``nae_stripe_fast.lib`` at FF, as the only cell
  of a wrapper with the stripe's ports.
- Both sessions read the stripe's hand-off constraints of the mode and corner (clock, case
  analysis on ``test_mode`` and ``scan_en``, derates, driving cells, loads, and port budgets
  with the clock arrivals as numbers), so they see the same boundary.
- Port-to-register is the worst slack through any data input and register-to-port the worst
  through any output, read at the port. Inputs under case analysis are left out. No path
  runs from an input straight to an output in any session. Each port is also compared on
  its own, and a port that is timed in one session only is counted apart.
- Clock pin: the worst pulse-width slack, the minimum-period slack (the stripe's register
  to register paths against the model's ``minimum_period``), and the earliest and latest
  rising clock arrival at the registers and macros. The timer reads the model's clock tree
  path groups in no report, so the model's insertion is its table at the clock pin's slew,
  added to the arrival at that pin and derated by the constraints' 5% as a cell arc.
- The model was also read with its own arcs not derated (``MODEL_DERATE=1.0``).

How each mode is timed on each side:

- Stripe, every mode: the netlist under the hand-off constraints of that mode, so shift has
  ``scan_en`` and ``test_mode`` at 1, capture ``test_mode`` at 1, and the scan inputs keep
  their setup check in both.
- Model, every mode: the arcs written in func, with ``scan_en`` and ``test_mode`` at 0 and no
  setup check on ``scan_in``, under the same hand-off constraints of the mode. The model has
  no arc at ``scan_en`` or ``test_mode``, so their case analysis changes nothing in it.
- The top's sign-off applies the top's own shift and capture constraints to the same func
  arcs, with ``scan_clk`` on the stripe's clock pin. The shift and capture rows below show
  how those arcs stand for the stripe in the test modes.

Results
-------

Slack in ps, router's timer. A positive difference is an optimistic model. The port
columns give the port whose model slack differs most from the stripe's, each way, among
the ports timed in both sessions. The OpenROAD column is that timer's model less its own
stripe figure.

======= ====== ================ ===== ======= ======= ========== ================== ================== ==========
Mode    Corner Path             Check Stripe  Model   Model less Most optimistic    Most pessimistic   OpenROAD,
                                                      stripe     port               port               model less
                                                                                                       stripe
======= ====== ================ ===== ======= ======= ========== ================== ================== ==========
func    SS     port to register setup 12.4    13.2    +0.8       +1.0 in_data[124]  none               +0.8
func    SS     port to register hold  41.6    40.3    -1.3       none               -1.4 in_data[103]  -1.3
func    SS     register to port setup 77.5    75.6    -1.9       none               -1.9 out_data[63]  -1.8
func    SS     register to port hold  76.9    77.9    +1.0       +1.0 out_data[30]  none               +0.9
shift   SS     port to register setup 1,610.9 1,641.5 +30.7      +1.0 in_data[124]  none               +30.6
shift   SS     port to register hold  38.8    37.6    -1.3       none               -1.4 in_data[103]  -1.3
shift   SS     register to port setup 1,706.9 1,705.0 -1.9       none               -1.9 out_data[63]  -1.8
shift   SS     register to port hold  79.7    80.6    +1.0       +1.0 out_data[30]  none               +0.9
capture SS     port to register setup 1,611.4 1,642.0 +30.7      +1.0 in_data[124]  none               +30.6
capture SS     port to register hold  41.6    40.3    -1.3       none               -1.4 in_data[103]  -1.3
capture SS     register to port setup 1,706.3 1,704.5 -1.9       none               -1.9 out_data[63]  -1.8
capture SS     register to port hold  76.9    77.9    +1.0       +1.0 out_data[30]  none               +0.9
func    FF     port to register setup 137.0   138.0   +0.9       +1.0 in_data[0]    none               +1.0
func    FF     port to register hold  17.6    16.3    -1.3       none               -1.3 in_data[35]   -1.2
func    FF     register to port setup 162.6   161.0   -1.6       none               -1.6 out_data[95]  -1.5
func    FF     register to port hold  41.4    42.3    +0.9       +0.9 out_data[30]  none               +0.9
shift   FF     port to register setup 1,757.4 1,767.1 +9.7       +1.0 in_data[0]    none               +9.6
shift   FF     port to register hold  17.6    16.3    -1.3       none               -1.3 in_data[35]   -1.2
shift   FF     register to port setup 1,789.2 1,787.7 -1.4       none               -1.6 out_data[95]  -1.4
shift   FF     register to port hold  41.4    42.3    +0.9       +0.9 out_data[30]  none               +0.9
capture FF     port to register setup 1,757.1 1,766.8 +9.7       +1.0 in_data[0]    none               +9.6
capture FF     port to register hold  17.6    16.3    -1.3       none               -1.3 in_data[35]   -1.2
capture FF     register to port setup 1,789.4 1,788.0 -1.4       none               -1.6 out_data[95]  -1.4
capture FF     register to port hold  41.4    42.3    +0.9       +0.9 out_data[30]  none               +0.9
======= ====== ================ ===== ======= ======= ========== ================== ================== ==========

The worst ports are the same in both sessions in every row but port-to-register setup in
shift and capture and at func FF. There the stripe's worst is ``scan_in[5]`` (shift,
capture) or ``mbist_start`` (func FF), and the model's is ``in_data[127]``.

The clock pin, in the same sessions (slack in ps, insertion in ps from the clock edge; a
positive insertion difference is a later model):

======= ====== =============== ======= ======= ========== =========== ==========
Mode    Corner Check           Stripe  Model   Model less Model, not  OpenROAD,
                                               stripe     derated     model less
                                                                      stripe
======= ====== =============== ======= ======= ========== =========== ==========
func    SS     pulse width     242.5   220.9   -21.6      220.9       -45.4
func    SS     minimum period  10.8    10.8    0.0        10.8        -0.1
func    SS     insertion early 225.9   226.8   +0.9       238.0       +0.9
func    SS     insertion late  289.2   290.5   +1.4       277.5       +1.3
shift   SS     pulse width     1,903.5 1,882.0 -21.6      1,882.0     -45.4
shift   SS     minimum period  3,232.9 3,332.9 +100.0     3,332.9     +99.9
shift   SS     insertion early 225.9   226.8   +0.9       238.0       +0.9
shift   SS     insertion late  289.2   290.5   +1.4       277.5       +3.7
capture SS     pulse width     1,908.3 1,882.0 -26.4      1,882.0     -45.4
capture SS     minimum period  3,142.7 3,332.9 +190.2     3,332.9     +99.9
capture SS     insertion early 225.9   226.8   +0.9       238.0       +0.9
capture SS     insertion late  289.2   290.5   +1.4       277.5       +1.3
func    FF     pulse width     294.3   281.0   -13.2      281.0       -25.5
func    FF     minimum period  281.6   281.6   0.0        281.6       0.0
func    FF     insertion early 130.6   131.6   +1.0       138.2       +1.0
func    FF     insertion late  165.5   166.8   +1.4       159.3       +1.4
shift   FF     pulse width     1,955.3 1,942.1 -13.2      1,942.1     -25.5
shift   FF     minimum period  3,503.7 3,603.7 +100.0     3,603.7     +100.0
shift   FF     insertion early 130.6   131.6   +1.0       138.2       +1.0
shift   FF     insertion late  165.5   166.8   +1.4       159.3       +2.8
capture FF     pulse width     1,958.2 1,942.1 -16.1      1,942.1     -25.5
capture FF     minimum period  3,473.0 3,603.7 +130.7     3,603.7     +100.0
capture FF     insertion early 130.6   131.6   +1.0       138.2       +1.0
capture FF     insertion late  165.5   166.8   +1.4       159.3       +1.4
======= ====== =============== ======= ======= ========== =========== ==========

Findings
--------

- In func the model stands for the stripe within 1.9 ps at every port class, at SS and FF,
  in both timers. It is optimistic by at most 1.0 ps (``in_data[124]`` setup at SS,
  ``out_data[30]`` hold) and pessimistic by at most 1.9 ps (``out_data[63]`` setup at SS).
  Its minimum period matches the stripe's register paths to 0.1 ps.
- The model has no setup arc on ``scan_in`` (153 inputs have a hold arc, 137 a setup arc),
  because the func constraints drop that setup. In shift and capture the stripe times those
  16 setup checks and the model cannot, so the worst port-to-register setup reads 30.7 ps
  optimistic at SS and 9.7 ps at FF. The slack is over 1.6 ns in both, but the top's
  sign-off does not check setup into the stripe's ``scan_in`` in these modes, and only the
  stripe's own sign-off does, against its budget.
- Every other port class in shift and capture keeps its func difference (1.9 ps or less).
- The model's ``minimum_period`` (667.1 ps at SS) carries the func setup uncertainty of
  20 ps. In shift the stripe's register paths need 767.1 ps under 120 ps, and in capture the
  router's timer finds 857.3 ps with ``test_mode`` high, so the model's period check is
  100.0 to 190.2 ps optimistic against a 4 ns period. In capture OpenROAD times the
  router's worst path, into ``dot_2[9]`` of lane 0, through other adder arcs (863.3 ps of
  arrival against 975.4), and its own longest register path needs 767.1 ps at SS, so the
  two timers differ here by 90 ps. We did not follow that further.
- The model's pulse-width check is pessimistic: 13.2 to 26.4 ps in the router's timer and
  25.5 to 45.4 ps in OpenROAD, which picks another worst register in the stripe.
- The model's insertion, derated as a cell arc, is within 1.4 ps of the stripe's earliest
  and latest register arrival (model later). Its clock tree path tables hold no derate:
  read bare they are 12.1 ps later than the stripe's earliest arrival and 11.7 ps earlier
  than its latest at SS. Its clock-to-output arcs hold none either, and read bare they give
  register-to-port setup 18.8 ps better than the stripe at SS (96.3 against 77.5), so the
  integrator must keep the derate on the model, as for the engine's models.
- In OpenROAD, shift leaves 2,870 of the stripe's 9,324 registers without a rising clock
  edge (their clock gates' test enable is held at 1), so 130 outputs and the hold of
  ``scan_in[3]`` and ``scan_in[4]`` are timed in the model session only. The router's timer
  clocks them, and its figures are the ones in the tables. The OpenROAD column leaves those
  ports out, and its shift insertion late leaves those registers out.

The bad cases (``make handoff-stripe-models-cases``, 3 s) each ended with exit 1 and the
miss they were made for:

.. code-block:: text

   model against level: build/handoff-cases/stripe-models/short/level.func.SS.txt: the session did not reach its end
   model against level: build/handoff-cases/stripe-models/garbled/level.shift.FF.txt: unparsed line port input_register in_data[0] fast 21.125534
   model against level: build/handoff-cases/stripe-models/tree/nae_stripe_slow.lib: 2 min_clock_tree_path groups with a rising table on clk, not one

Not checked
-----------

The typical model, the falling clock edge, the stripe's internal paths beyond the minimum
period, and the top's own shift and capture constraints applied to the model were not
compared here. The model was not read in the top's sign-off session itself; its shift and
capture figures come from the stripe's hand-off constraints of those modes.

Spare-cell layouts
------------------

The comparison ran again, in the router's timer only (11 min with the sign-off runs beside
it), on the stripe layout with spare cells of the run record on spare cells and the closure
with them, whose views carry the pin limits. Differences in ps, model figure less stripe
figure:

=============================== ======= ======= ======= ======= ======= =======
Class and check                 func SS func FF shift   shift   capture capture
                                                SS      FF      SS      FF
=============================== ======= ======= ======= ======= ======= =======
Port to register, setup         +0.7    +0.8    +3.8    +0.8    +3.8    +0.8
Port to register, hold          -1.0    -1.1    -1.0    -1.1    -1.0    -1.1
Register to port, setup         -1.6    -1.2    -1.6    -1.2    -1.6    -1.2
Register to port, hold          +0.7    +0.8    +0.7    +0.8    +0.7    +0.8
Clock pin, pulse width          -22.5   -14.0   -22.5   -14.0   -22.5   -14.0
Clock pin, minimum period       0.0     -0.5    +100.0  +99.5   +193.5  +145.4
Clock pin, insertion early      +0.8    +0.8    +0.8    +0.8    +0.8    +0.8
Clock pin, insertion late       +1.1    +1.1    +1.1    +1.1    +1.1    +1.1
=============================== ======= ======= ======= ======= ======= =======

The 16 ``scan_in`` ports are again timed for setup on the stripe side only in shift and
capture, since the func model has no setup arc there, and are counted apart. The 75 spare
flops, whose clock pins are tied off, have no clock arrival and are left out of the
stripe's insertion.
