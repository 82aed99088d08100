# Event counter proof of bq_config_sync

[options]
mode prove
depth 4

[engines]
smtbmc --keep-going yices

[script]
read_slang bq_pkg.sv bq_synchronizer.sv bq_config_sync.sv bq_counter_properties.sv --top bq_config_sync
prep -top bq_config_sync
# A bind that is lost would leave nothing to prove, so count the assertions
select -assert-count 26 t:$assert t:$check

[files]
bq_pkg.sv
bq_synchronizer.sv
bq_config_sync.sv
bq_counter_properties.sv
