include = "signoff/nipissing_rpt.limits.toml"
