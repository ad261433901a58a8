Hand-off models against flat timing
===================================

Release 1.2 layouts
-------------------

The comparison was made again on the release 1.2 layouts, after the release run of
``31d3c20``, in its checkout: ``make handoff-models`` in the router's timer, then with
``MODELS_TOOL=openroad MODELS_MODES=func``. The method is the one given for run r3 below.
Slack in ps. The model reads the same in both timers.

===== ====== ================ ===== ======= ====== ========== ======== ========== ==================
Mode  Corner Path             Check Flat,   Model  Model less Flat,    Model less Worst flat port
                                    router         flat       OpenROAD flat
===== ====== ================ ===== ======= ====== ========== ======== ========== ==================
func  SS     port to register setup 9.6     10.1   +0.5       9.8      +0.3       key_tvalid
func  SS     port to register hold  32.6    32.8   +0.1       32.8     0.0        pix_in[18]
func  SS     register to port setup 51.8    51.4   -0.4       51.9     -0.5       pix_out[129]
func  SS     register to port hold  113.4   112.9  -0.5       113.1    -0.2       pix_out[12]
func  FF     port to register setup 158.3   158.7  +0.4       158.2    +0.5       mbist_start
func  FF     port to register hold  8.4     9.3    +0.9       8.3      +1.0       pix_in[246]
func  FF     register to port setup 172.3   172.2  -0.1       172.4    -0.2       pix_out[62]
func  FF     register to port hold  57.5    58.0   +0.5       57.8     +0.2       result_tdata[151]
===== ====== ================ ===== ======= ====== ========== ======== ========== ==================

Shift and capture, timed flat only in the router's timer: worst port-to-register setup
628.4 ps at SS and 656.0 ps at FF (``rst_n``), hold 24.3 ps at SS (``pix_in[18]``) and
12.7 ps at FF (``pix_in[246]``), register-to-port setup 2,052.6 ps at SS and 2,207.5 ps at
FF, hold 101.1 ps at SS and 56.7 ps at FF, the same in both modes.

On these layouts the model is optimistic by at most 1.0 ps on the worst rows (hold at
``pix_in[246]`` at FF, 9.3 against 8.3 flat in OpenROAD), and the two timers agree on the
flat figures to 0.3 ps. Only the worst port of each row was compared; the port-by-port
spread, the typical model, and shift and capture in OpenROAD were not.

Release 1.0 layouts
-------------------

The comparison below was made again on the layouts of the release 1.0 build (commit
``f583944``, built from a clean checkout), after that build's sign-off and hand-off had
run: ``make handoff-models`` in that checkout, once in the router's timer and once in
OpenROAD (``MODELS_TOOL=openroad MODELS_MODES=func``). The method is the one given for run
r3 below. Slack in ps; the model is read in the router's timer, and the worst port is the
same in the flat and the model session in every row.

===== ====== ================ ===== ======= ====== ========== ======== ========== ==================
Mode  Corner Path             Check Flat,   Model  Model less Flat,    Model less Worst flat port
                                    router         flat       OpenROAD flat
===== ====== ================ ===== ======= ====== ========== ======== ========== ==================
func  SS     port to register setup 5.4     6.0    +0.6       6.0      0.0        query_tdata[10]
func  SS     port to register hold  14.5    16.2   +1.7       14.5     +1.7       pix_in[10]
func  SS     register to port setup 46.9    46.7   -0.2       47.1     -0.3       pix_out[191]
func  SS     register to port hold  97.6    97.8   +0.2       97.4     +0.3       scan_out[6]
func  FF     port to register setup 144.2   143.1  -1.1       144.0    -0.9       mbist_start
func  FF     port to register hold  10.7    13.2   +2.6       10.7     +2.5       pix_in[18]
func  FF     register to port setup 182.0   180.6  -1.4       182.0    -1.4       result_tdata[7]
func  FF     register to port hold  52.8    53.2   +0.4       52.7     +0.6       scan_out[6]
===== ====== ================ ===== ======= ====== ========== ======== ========== ==================

Shift and capture, timed flat only (the models hold no data arc of ``scan_clk``): worst
port-to-register setup 631.1 ps at SS and 656.9 ps at FF (``rst_n``), hold 45.7 ps at SS
and 29.7 ps at FF (``value_tlast``), register-to-port setup 1,584.3 ps at SS and 2,162.2 ps
at FF, hold 94.7 ps at SS and 48.5 ps at FF, the same in both modes.

Findings on these layouts:

- The two timers now agree on the flat worst figures to 0.6 ps (run r3: up to 18.5 ps, at
  ``pix_in[29]`` hold at SS), and the model is optimistic by at most 2.6 ps
  (``pix_in[18]`` hold at FF: 13.2 against 10.7 flat in both timers).
- Port by port in func, leaving out the two resets, the model is within 3.9 ps of the
  router's flat timing in setup (pessimistic; at most 0.6 ps optimistic) and within 3.6 ps
  in hold. Against OpenROAD's flat timing, setup is again within 3.8 ps; hold differs by
  -21.7 ps (``value_tlast`` at SS, model pessimistic) to +100.8 ps (``scan_out[121]`` at SS,
  whose hold slack is 217.5 ps flat and 318.3 ps in the model).
- The resets' ``set_max_delay -ignore_clock_latency`` bound is again not in the model:
  ``rst_n`` reads 1,151.5 ps in the model against 631.1 ps flat at SS, ``pix_rst_n``
  1,212.1 against 736.0.
- Read without the constraints' cell derate, the model's register-to-port setup is 42.9 ps
  better at SS than with it (89.6 against 46.7), so the integrator must keep the derate.

Not compared on these layouts: the typical model, the stripe's models, the engine's
internal paths, and shift and capture in OpenROAD.

Run r3 layouts
--------------

The integrator times ``nae_top`` through its Liberty models, so we compared the engine's slow
and fast models with flat timing of the routed layout at the ports. The layouts are those of
run r3, both levels, whose stage stamps match the inputs of commit ``8ce911e`` and of every
commit after it up to ``6d351e7``. The models were written by the views rules, one session a
corner, from the func constraints without driving cells. The sessions ran at commit
``5053193`` with ``make handoff-models``, once in the router's timer (the default) and once
in OpenROAD, the sign-off's timer (``MODELS_TOOL=openroad MODELS_MODES=func``).

Method
~~~~~~

- Flat: the top's routed netlist with the stripe's routed netlist under ``u_stripe0`` to
  ``u_stripe7``, and the hand-off SPEF of each level.
- Model: ``nae_top_slow.lib`` at SS and ``nae_top_fast.lib`` at FF, as the only cell of a
  wrapper with the engine's ports.
- Both read the hand-off constraints of the mode and corner, whose port budgets carry the
  clock arrivals as numbers, so the two sessions see the same budgets.
- Port-to-register is the worst slack through any data input, register-to-port the worst
  through any output, both read at the port. Inputs under case analysis are left out. No
  path runs from an input straight to an output in either session.
- The model was also read with its own arcs not derated (``MODEL_DERATE=1.0``).

Results
~~~~~~~

Slack in ps. The worst port is the same in the flat and the model session in every row.

===== ====== ================ ===== ======= ====== ========== ======== ========== ===============
Mode  Corner Path             Check Flat,   Model, Model less Flat,    Model less Worst port
                                    router  router flat       OpenROAD flat
===== ====== ================ ===== ======= ====== ========== ======== ========== ===============
func  SS     port to register setup -6.5    -5.8   +0.6       -6.3     +0.4       value_tdata[30]
func  SS     port to register hold  16.9    17.4   +0.6       -1.6     +19.0      pix_in[29]
func  SS     register to port setup 23.3    21.6   -1.7       14.2     +7.4       value_tready
func  SS     register to port hold  102.0   101.7  -0.3       101.6    +0.1       pix_out[111]
func  FF     port to register setup 157.1   157.7  +0.5       153.8    +3.9       mbist_start
func  FF     port to register hold  9.8     10.1   +0.3       2.3      +7.9       pix_in[43]
func  FF     register to port setup 167.3   167.1  -0.2       159.8    +7.3       pix_out[145]
func  FF     register to port hold  48.7    48.5   -0.1       48.5     0.0        pix_out[111]
shift SS     port to register setup 631.2   no arc                                rst_n
shift SS     port to register hold  47.1    no arc                                pix_in[29]
shift SS     register to port setup 1,860.2 no arc                                scan_out[2]
shift SS     register to port hold  91.9    no arc                                pix_out[111]
shift FF     port to register setup 656.7   no arc                                rst_n
shift FF     port to register hold  21.3    no arc                                query_tvalid
shift FF     register to port setup 1,975.1 no arc                                scan_out[2]
shift FF     register to port hold  44.6    no arc                                pix_out[111]
===== ====== ================ ===== ======= ====== ========== ======== ========== ===============

Capture gives the same figures as shift at both corners. The model column is the model read
in the router's timer. In OpenROAD it reads the same slack to 0.1 ps, so the OpenROAD
difference is that model against OpenROAD's flat figure.

Findings
~~~~~~~~

- Within one timer the model holds: in the router's timer it stays within 1.7 ps of flat
  at every port class in func, at SS and FF.
- Against the sign-off's timer the model is optimistic: 19.0 ps at ``pix_in[29]`` hold at SS,
  7.9 ps at ``pix_in[43]`` hold at FF and 7.4 ps at ``value_tready`` setup at SS. The two
  timers read the same layout and constraints that far apart at the top's own port registers
  (OpenROAD's flat and top-level sessions agree to 0.1 ps, so the stripes play no part). Flat
  in OpenROAD, ``pix_in[29]`` misses hold by 1.6 ps at SS, where the model shows +17.4.
- Port by port in func, in the router's timer, the model stays within 8.0 ps of flat in
  setup (``pix_in[232]``, where it is pessimistic) and 6.9 ps in hold, except at the two
  resets. Their ``set_max_delay -ignore_clock_latency`` bound is not in the model, which reads
  ``rst_n`` at 1,112.8 ps against 631.2 flat and ``pix_rst_n`` at 1,250.5 against 758.0 at SS.
  In OpenROAD the hold differences reach -19.5 ps (``scan_in[51]`` at FF) and +97.2 ps
  (``scan_out[118]``, whose hold slack is over 360 ps either way).
- The model's clock-to-output arcs hold no derate. Read without the constraints' 5% cell
  derate, register-to-port setup comes out 42 ps better at SS than flat (65.7 against 23.3)
  and hold 31 ps better. The hand-off constraints carry the derate, and the integrator must
  keep it on the model.
- The models are written in func mode only. They hold no data arc of ``scan_clk``, just its
  pulse-width and period checks, so the engine's ports in shift and capture cannot be timed
  from them. The hand-off constraints of those modes name the shift clock generator's pins
  and need the netlist.

Not checked
~~~~~~~~~~~

The typical model, the stripe's models, the engine's internal paths and the shift and capture
modes in OpenROAD were not compared here.
