# Layout settings of the router's own

# Keep the top's repair to the kit's slew, load and fanout limits. The
# router's own cures of nets that switching neighbours could throw sharpen
# every edge into or over the tiles to about 71 ps, which no limit of the
# specification or the sign-off asks for (RSZ-9972 and RSZ-9976 in 1.0's
# global-route log). Called once, before the first stage writes the design,
# which keeps the setting.
proc hook_top_repair {} {
    set_signoff_parts -noise_cures 0
}

# Build the top's clock tree without skew on purpose, which later timing
# repairs then keep too
set hook_tree_options {-max_skew 0}
