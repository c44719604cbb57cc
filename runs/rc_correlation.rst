RC correlation
==============

Placement and global route estimate wire parasitics with per-layer RC, which
``flow/rc_fit.tcl`` gives in place of the kit's values. The requirement is
that in the final run the global-route capacitance of 90% of the nets over
20 um of route lies within 10% of OpenRCX at the slow corner.
``make check-rc`` measures it on ``7_1_global.odb`` against ``8_final.odb``
and ``8_final_slow.spef``, and leaves out the nets that the ECO renamed or
split. The item is open.

Attempts
--------

The kit's ``setRC.tcl`` was fitted on other designs. The values in use were
fitted by ``flow/scripts/rc_fit.tcl`` on route-1's detailed route (7,255
nets, 47.4% of them within 10% of their own extraction), by least squares on
relative error with weights narrowed in bands of 30, 20 and 10% around the
previous solution. Routes 3 to 6 ran on them. Routes 7 and 8 ran on the
values fitted again on route-6's global route against its final extraction,
which ``flow/rc_fit.tcl`` now holds.
The bound fits the same per-layer form to each net's routed length per layer
in place of its global-route length, which leaves only the spread of
extracted capacitance per um.

.. list-table::
   :header-rows: 1

   * - RC of the estimate
     - run
     - nets over 20 um
     - within 10%
   * - kit's values
     - route-1
     - 7,221
     - 35.1%
   * - fitted on route-1, reweighted
     - route-1
     - 7,221
     - 47.0%
   * - fitted on route-1, reweighted
     - route-3
     - not recorded
     - 47.5%
   * - fitted on route-1, reweighted
     - route-4
     - 7,092
     - 47.5%
   * - fitted on route-1, reweighted
     - route-5 and route-6
     - 7,084
     - 47.7%
   * - fitted again on route-6's final database
     - route-8
     - 7,268
     - 46.7%
   * - fitted again on route-6's final database
     - route-11
     - 7,274
     - 46.2%
   * - bound, routed length per layer
     - route-1
     - not recorded
     - 52%
   * - bound, routed length per layer
     - route-3
     - not recorded
     - 50.8%
   * - bound, routed length per layer (detailed route)
     - route-6
     - 7,157
     - 50.8%
   * - bound, routed length per layer (final database)
     - route-6
     - 7,088
     - 52.0%

The two route-6 bounds come from ``flow/scripts/rc_fit.tcl`` run on
route-6's build, once on the detailed route as ``make rc-fit`` reads it and
once with ``ROUTED_ODB`` and ``SPEF`` set to the final database, and with
``RC_FIT`` set so that ``flow/rc_fit.tcl`` was left as it was:

.. code-block:: text

   fit on 7088 nets over 20 um, left out: no_route 0 not_extracted 0 rule 1
   global route within 10% of extraction, in use rc: capacitance 47.7 %, driver to load resistance 61.1 % of 7088 nets
   global route within 10% of extraction, fitted rc: capacitance 48.0 %, driver to load resistance 60.8 % of 7088 nets
   routed length per layer with rc fitted to it: capacitance within 10% of extraction for 52.0 % of 7088 nets

Error split on route-6
----------------------

``make rc-analysis`` (``flow/scripts/rc_analysis.tcl``) takes the nets of
``make check-rc`` and splits the error of each. G is the global-route
estimate with the RC in use, R is the same per-layer capacitance applied to
the net's routed length on each layer, and X is the extracted total. The
ratio G/X is then the product of two parts:

.. list-table::
   :header-rows: 1

   * - part
     - ratio
     - what it measures
   * - a
     - G/R
     - length and layers of the global route against the detailed route
   * - b
     - R/X
     - extracted capacitance per um against the per-layer value

The script reads ``GLOBAL_ODB``, ``ROUTED_ODB`` and ``SPEF`` (by default the
files of ``make check-rc`` in ``BUILD_DIR``), stops with an error when one of
them is missing or unreadable, and writes one line a net to
``rc_analysis_nets.csv`` in the log folder. On route-6 it took 101 s with 4
threads and 3.3 GB. It printed:

.. code-block:: text

   7084 nets over 20 um, left out: 76 nets that changed after global routing
   global route estimate against its own per-layer lengths: worst difference 0.00097 %

   ratio                                within10%  median     p10     p90 sd of ln
   global route / extraction (G/X)          47.7%   1.037   0.864   1.518    0.217
   (a) global / routed length (G/R)         89.5%   1.015   0.989   1.099    0.097
   (b) routed / extraction (R/X)            50.4%   1.000   0.849   1.431    0.205
   variance of ln(G/X): (a) 20 %, (b) 89 %, covariance -9 %

   layer  global um  routed um  global%  routed%   c fF/um
   M2         61648      36768     19.9     12.6    0.1188
   M3         90411      87653     29.2     30.1    0.1672
   M4         62225      68300     20.1     23.5    0.1694
   M5         48692      50784     15.7     17.4    0.1915
   M6         38996      39180     12.6     13.5    0.1778
   M7          7915       8387      2.6      2.9    0.1976
   all       309887     291072

The breakdowns give, for each class, the share of G/X within 10%, the median
and share within 10% of each part, the 10th to 90th percentile of b, the
median coupling share of the extracted total (cc) and the median extracted
capacitance per um of route:

.. code-block:: text

   length over macros       nets G/X<10%   a med   a<10%   b med b p10-p90   b<10%   cc %   fF/um
   under 5 %                6481    47.7   1.017    88.6   0.999  0.85-1.38    50.5   53.7   0.163
   5-50 %                    133    32.3   1.011    97.7   1.208  0.94-1.74    32.3   45.7   0.147
   50 % and more             470    52.3   1.007   100.0   0.989  0.74-1.63    53.2   65.7   0.180

   coupling share           nets G/X<10%   a med   a<10%   b med b p10-p90   b<10%   cc %   fF/um
   0-20 %                    480    16.2   1.018    97.7   1.530  1.01-1.98    22.1   10.1   0.106
   20-40 %                   931    21.5   1.025    69.3   1.180  0.91-1.65    29.9   33.7   0.135
   40-60 %                  3226    52.3   1.018    86.9   1.017  0.88-1.28    56.5   51.7   0.159
   60-80 %                  2185    63.3   1.011    99.0   0.951  0.84-1.09    60.9   66.9   0.182
   80-100 %                  262    12.6   1.010    99.2   0.788  0.68-0.91    11.1   84.1   0.232

   routed length            nets G/X<10%   a med   a<10%   b med b p10-p90   b<10%   cc %   fF/um
   20-30 um                 2856    50.7   1.023    92.5   0.993  0.85-1.38    51.7   54.5   0.164
   30-50 um                 2432    48.7   1.017    82.3   0.990  0.85-1.28    52.7   52.5   0.163
   50-100 um                1695    41.9   1.008    94.2   1.029  0.84-1.56    45.7   57.1   0.163
   100 um and more           101    36.6   1.003    99.0   1.215  0.95-1.79    36.6   45.1   0.140

Diagnosis
---------

The global route's lengths and layers are not what limits the correlation.
Part a alone puts 89.5% of the nets within 10%, with a median of 1.015. The
global route carries 6.5% more wire than the detailed route and 1.68 times
its M2, which the detailed router moves to M3 and M4. The fit absorbs most
of that excess in a low M2 value (0.119 fF/um against the kit's 0.185). Its
misses lie on the nets with much of their global route on M2, which is why
part a drops to 69.3% in the 20 to 40% coupling band, where such nets
gather.

The spread lies in the extracted capacitance per um. Part b alone reaches
50.4%, and it carries 89% of the variance of the error. It follows the
coupling share of the extracted total and not the layer mix. The same layers
extract 0.106 fF/um on nets with under 20% coupling and 0.232 fF/um on nets
with over 80%, a factor of 2.2. The two middle bands (5,411 nets) reach
56.7% of G/X within 10%, the outer bands only 12.6 to 21.5%. How much of a
wire's capacitance is coupling depends on the wires that the detailed router
places beside it. Global routing knows at most the usage of each gcell, and
a per-layer value sees neither.

The macros are not the source. Nets that run over macros for half their
route or more (470) do better than the nets over logic, at 52.3%. The 133
nets with 5 to 50% of their route over a macro edge or channel are
estimated 21% above their extraction, as are the 101 nets of 100 um and
more, and both have a lower coupling share (45%). Together they are under 4%
of the nets. Below 100 um the median of part b moves by under 4% with
length.

Further attempts within the per-layer form
------------------------------------------

The bound of 50.8 to 52% is the most that any per-layer RC can reach on this
block, and even an exact capacitance per um would leave part a at 89.5%, just
under 90%. Estimates on route-6 data, each from a single fit of the same
form, show how little the remaining freedom gives:

.. list-table::
   :header-rows: 1

   * - values
     - can ``flow/rc_fit.tcl`` carry them
     - within 10% (route-6)
   * - in use (fitted on route-1)
     - yes
     - 47.7%
   * - fitted again on route-6's final database
     - yes
     - 48.0%
   * - separate values for nets with 5% or more of their route over macros
     - no
     - 48.6%
   * - separate values for nets under and over 50 um
     - no
     - 48.6%

The macro and length splits were fitted on the per-net table of
``make rc-analysis``. Neither can be carried by ``set_layer_rc``, which
gives one value a layer for every net. The macros clear M1 to M4, so nets
over them use M5 to M7 like the rest, and no layer stands for them. The
refit would move the placement estimate from 0.1838 to 0.1810 fF/um for
signal wires and from 19.59 to 13.69 ohm/um for clock wires. On route-6's ``6_cts.odb`` it gives
13.1 ps of worst setup slack against 10.6 ps with the values in use, which
takes the post-CTS gap to sign-off's 19.8 ps from 9.2 to 6.7 ps. The refit was
taken into the flow for its clock figure, which the tree stage's estimate
needs (``clock_tree.rst``), and route-8 ran on it. There the capacitance figure
read 46.7% of 7,268 nets, below the 48.0% that the refit gave on route-6's own
nets, and the post-CTS gap 4.8 ps (10.7 ps after the tree against 15.5 ps at
sign-off). Route-11, from an empty build folder with the trim stage, read 46.2% of 7,274
nets and a gap of 3.0 ps (11.1 ps after the tree against 14.1 ps at
sign-off).

Meeting 90% needs an estimate with a term for each net's neighbours, which
the per-layer form cannot carry, together with a global route that puts on
M2 no more than the detailed router keeps there.

Not checked
-----------

The split was made at the slow corner only, on route-6 alone; ``make
rc-analysis`` was not run on route-8. OpenRCX
grounded every coupling below 0.1 fF, so the coupling shares understate many
small couplings, although the totals are unchanged. The slack of the refit
was read on route-6's tree database, not on a build placed and routed with
those values.

Route-16
--------

Route-16 (commit bd8c410) holds M2 to 0.3 of its tracks at global route. The
RC script read 48.9% of 7,053 nets within 10% and a post-CTS gap of 24.0 ps
(12.3 ps after the tree against 36.3 ps at sign-off). ``make rc-analysis`` on
its build splits the error as follows:

.. code-block:: text

   ratio                                within10%  median     p10     p90 sd of ln
   global route / extraction (G/X)          48.9%   1.032   0.869   1.444    0.196
   (a) global / routed length (G/R)         93.7%   1.015   0.997   1.067    0.044
   (b) routed / extraction (R/X)            49.5%   1.000   0.853   1.418    0.196
   variance of ln(G/X): (a) 5 %, (b) 100 %, covariance -5 %

   layer  global um  routed um  global%  routed%   c fF/um
   M2         31516      21118     10.0      6.9    0.1154
   M3         88064      89157     28.0     29.3    0.1649
   M4         86277      86199     27.5     28.3    0.1682

Part a rose from 89.5% to 93.7%, and the global route's M2 on these nets fell
from 1.68 to 1.49 times the detailed route's. Part b, the extracted
capacitance per um, is where it was (49.5%), so the correlation moved by under
one point. The M2 capacitance in ``flow/rc_fit.tcl`` was fitted with the old
M2 share and was not fitted again. The post-CTS gap grew from 4.0 to 24.0 ps
because the ECO now repairs to 30 ps while the tree stage repairs to 10 ps; it
is still within its 25 ps.
