# log bank 2 turned upside down, which its pins across the channel forbid
/^ *- u_bank2[.]u_log_ram[.]u_macro /s/ FN ;$/ S ;/
