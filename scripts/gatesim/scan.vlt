`verilator_config
hier_block -module "mvc_vault"
