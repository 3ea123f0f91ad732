# bgu_bank function checks
