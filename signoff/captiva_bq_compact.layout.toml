# Captiva-BQ sign-off: the compact derivative's layout and its build
# (included by signoff/captiva_bq_compact.toml)

[files]
synth = "build/compact/synth/captiva_bq.v"
def = "build/compact/route/captiva_bq.def"
gds = "build/compact/gds/captiva_bq_compact.gds"
