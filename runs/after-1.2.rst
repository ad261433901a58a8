Runs after release 1.2
======================

These runs came after the release run of ``31d3c20``. They judge the commits after it,
which add a bench case and unit bench targets and change neither the RTL nor a layout.
No whole sign-off has been run on those commits.

Illegal packet in mid-frame
---------------------------

Commit ``d63e7ba`` gives the ``malformed`` run a fourth part: a 320 x 2,048 packet after
40 queries of a 160 x 7 frame, with the three refused edges, the rise of ``status_error``
and the frame's results checked (testbench notes, Runs). The run failed on each of three
broken copies of the ingress:

- the key and value inputs stay open while the packet is checked
- a height of 2,048 is taken as legal
- an illegal packet in mid-frame is not flagged

Partial sign-off runs of ``bench``, ``coverage`` and ``gatesim`` on the release 1.2
layouts then passed at both levels. The top's coverage was 99.848% of lines and 99.844%
of branches, and the bench check read 38.0 s beside other jobs. Those runs' folders were
in a build cache that this machine no longer has, so their other figures cannot be read
again.

CI
--

Two local runs of ``.ci/run`` on fresh clones, with an empty ``HOME``:

.. list-table::
   :header-rows: 1

   * - Commit
     - Result
     - Mutants caught, top / stripe
     - Coverage, lines / branches
     - ``rtl_simulation_s``, top / stripe
   * - ``d63e7ba``
     - 23 of 23 passed
     - 30 of 30 and 17 of 20 / 28 of 30 and 18 of 20
     - not kept
     - 33.6 s / not kept
   * - ``4fee55f``
     - 23 of 23 passed, 23 minutes
     - 30 of 30 and 17 of 20 / 28 of 30 and 18 of 20
     - top 99.85% / 99.84%, stripe 99.77% / 99.75%
     - 48.8 s / 34.2 s

The second run was on the present build machine, with the flows at full size beside the
function checks.

Bench time
----------

On the present machine the bench no longer fits its 40 s. A partial run of the top's
``bench`` check alone at ``4fee55f``, on an idle machine, passed 17 of 17 items and read
52.5 s for its twelve runs, with the note that over 40 s makes gate simulation and
mutants slow. The walltimes of its runs were:

========================== =========
Run                        Walltime
========================== =========
``abort``                  10.5 s
``resets``                 7.4 s
``frames``                 6.4 s
``realign``                5.8 s
``limits``                 4.5 s
``passthru``               4.0 s
``query_holdback``         3.2 s
``malformed``              3.0 s
``backpressure``           2.4 s
``workload``               2.3 s
``late_max``               1.7 s
``mbist``                  1.5 s
========================== =========

The release run, on the machine before, read 36.1 s for the same runs without the
mid-frame part. Nothing in the bench was shortened.

Unit benches
------------

``make unit-tests`` now also runs the lane bench and the stripe bench. On the RTL as it
stands both pass:

::

   lane bench: 2406 heads checked, worst latency 37 cycles, 1192 and 1208 saturated channels
   lane bench: 1584 score items at the lag limit, 330 value passes at the earliest cycle, 1964 back-to-back heads
   CASE stripe 0 frames 160x7 160x12 160x24 320x9: 1220 pixels, 0 errors, 127134 cycles: PASS
   CASE memory test: done 1 fail 0 after 2567 cycles: PASS

The lane bench fails on a lane whose reset sets ``res_valid``, which is the change that
survives the stripe's sign-off mutant check::

   LANE FAIL: result at cycle 7 with no value pass pending

With ``+corrupt`` the stripe bench fails its three stripe cases with one error each
(``BENCH FAIL (3 of 4 cases)``). The whole target took 74 s. The stripe bench does not see
the ``res_valid`` change, and the memory test bench's variant with the faults off was not
run.
