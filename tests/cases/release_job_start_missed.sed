# Drop job_start from the load unit's control gate enable
s/ | (|load_imem_write) | job_start;/ | (|load_imem_write);/
