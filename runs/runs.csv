run,date,commit,level,stage reached,wns_ps,tns_ps,hold_ps,overflow,drc,cells,area_um2,note
tile-synth-1,2026-12-20,uncommitted,sma_tile,synthesis,,,,,,16967,2984.9,first full synthesis of the tile RTL at LANES 8; synthesis estimates the clock missed by 30 ps
tile-place-1,2026-12-20,uncommitted,sma_tile,placement,-3.8,-3.8,,,,,3528,same netlist; ideal clock at SS with OCV and uncertainty; worst end in the adder tree
tile-place-2,2026-12-20,uncommitted,sma_tile,placement,-0.6,-0.6,,,,18588,3525,later tile RTL (17036 cells from synthesis); 53% utilization; see tile-place-2.rst
tile-place-3,2026-12-20,uncommitted,sma_tile,placement,-11.9,-11.9,,0,,18547,3546,tile RTL after a change to the selectors (17015 cells from synthesis); worst end in the adder tree; a trial global route on M2 to M5 left no overflow
tile-synth-2,2026-12-20,d1c2630,sma_tile,synthesis,,,,,,18310,3181.9,LANES 10 chosen as nearest the planned 26000 cells (17015 at 8; 17865 at 9)
tile-place-4,2026-12-20,d1c2630,sma_tile,placement,9.3,0.0,,,,,3763,LANES 10; 54% utilization; worst end in the multipliers (E8)
