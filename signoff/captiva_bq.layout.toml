# Captiva-BQ sign-off: the block's layout and its build, which both speed grades read
# (included by signoff/captiva_bq.toml and signoff/captiva_bq_1200.toml)

[files]
synth = "build/synth/captiva_bq.v"
def = "build/route/captiva_bq.def"
gds = "build/gds/captiva_bq.gds"
