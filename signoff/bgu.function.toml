# bgu function checks
