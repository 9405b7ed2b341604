# laypnr additions to the layout steps

# List the failing paths with where their time goes, for the RTL engineers.
proc after_placement {stage} {
    global build
    report_failing_paths -format tsv -max_count 2000 -file $build/${stage}_failing.tsv
}
