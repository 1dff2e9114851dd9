# --------------------------------------------------------------------
# esp_cluster_metal_density.toml    Kit density rules on release 1.4
# --------------------------------------------------------------------

# The release 1.4 configuration with the kit's density rules, which the
# sign-off command does not run by default. It is run once with --only
# drc, and it does not gate the release.
include = ["signoff/esp_cluster_metal.toml"]
name    = "esp_cluster_metal_density"

[decks]
density = true
