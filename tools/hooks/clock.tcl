# the router's tree builder spends skew on timing unless it is bounded, and
# aims at the SDC's clock slew limit itself unless given a lower one
lappend cts_options -max_skew 30 -max_slew 45
