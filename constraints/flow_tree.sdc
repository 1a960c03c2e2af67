# scan clock between domains
# With scan_en left free, the flow times every D input on scan_clk as well, and scan_clk
# reaches the three domains through trees of different insertion. A D input is selected
# only while scan_en is low, when scan_clk no longer reaches the flops, and no chain
# crosses a domain (make check holds each chain to one domain), so no hold relation
# exists between flops of different domains on scan_clk. Read once the trees are built.
foreach launch {clk_core clk_rx hclk} {
    foreach capture {clk_core clk_rx hclk} {
        if {$launch ne $capture} {
            set_false_path -hold -from [all_registers -clock $launch] -to [all_registers -clock $capture]
        }
    }
}
