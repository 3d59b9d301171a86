# L2 clock period

The rule is that the start's slow-corner WNS in func must be positive and within 5 to 10% of the period. Every run below is the stock flow (`make start-l2`, blocks/l2/flow/config.mk) on the RTL of this commit. The slack lines are the flow's own (report_slack.tcl after each stage, final_report.tcl at the end); the judged figures of the chosen start are in start/.

| run | clk_req | port budgets in the SDC | after the tree, slow setup WNS | final, slow setup WNS | outcome |
|---|---|---|---|---|---|
| 1 | 1000 ps | request port 40%, memory port 25% | -18.2 ps | stopped at global route | the worst endpoints were memory-port outputs and inputs (mem_req_addr[24], fill_data[27] from mem_resp_rdata), so the budget, not the logic, set the period |
| 2 | 800 ps | as run 1 | -49.1 ps | stopped at global route | same cause |
| 3 | 950 ps | 40% at both ports | +100.3 ps | +90.1 ps (9.5%) | inside the window, but well above the limit |
| 4 | 800 ps | 40% at both ports | +67.3 ps | +55.3 ps (6.9%) | rejected by the judge, see below |
| 5 | 800 ps | 40% at both ports, output budget off resp_ready | +67.3 ps | +50.6 ps; judged 52.4501 ps (6.6%) | the start |

Runs 1 and 2 gave the memory port a quarter of the cycle, on the view that its wires are longer. The repair after the tree then spent its effort on port paths, which no edit inside the slice can improve, so both ports now leave 40% of the cycle to the slice (blocks/l2/sdc/func.sdc). Runs 3 and 4 ran side by side from two copies of the same sources that differed only in blocks/l2/sdc/periods.sdc. Run 4 ended at 55.3 ps, 6.9% of 800 ps, but its judgement failed twice. The SDC's request outputs matched `resp_*`, which put an output delay on the input resp_ready (sign-off's sdc check fails on the warning), and six pins read above the 0.32 ns slew limit at SS, the worst place4416/A at 0.3364 ns on a net from a data RAM's rd_out. The flow's repair had aimed 10% below the limit. Run 5 names the request outputs one by one and repairs with 20% slew and capacitance margins. It ended at 50.6 ps in the flow's own report, the judge read 52.4501 ps (6.6%) with every electrical item passing, and its database is the start. No run below 800 ps was made, so the limit of the flow on this RTL is not measured; at 800 ps the repair after the tree stopped about 33 ps short of its 100 ps margin.
