[[coverage.exclude]]
module = "mdet_llr"
text = ["current1[u] = capture1_label[u] ?"]
reason = "the second path input serves a second completion chain, which exists only at 16 lanes; at eight lanes mdet_output ties it to zero, so its label bits are always zero"

[[coverage.exclude]]
module = "mdet_llr"
text = ["value0[u] = (same_entry[u] && better1[u])"]
reason = "the second path input is tied to zero at eight lanes and carries no valid path, so its entry select and the minimum it reads are zero, and its metric of zero is never below that"

[[coverage.exclude]]
module = "mdet_llr"
text = ["end else if (take0[gate_entry]) begin"]
reason = "the last arm loads a path of the second input, tied to zero at eight lanes; in functional mode an entry's clock gate opens only for a reset, a clear or a path of the first input, which the earlier arms take, and only scan_en opens it otherwise"
